// -----------------------------------------------------------------------------
// cre_bist_collar.sv  Macro input select and read compare
// -----------------------------------------------------------------------------

module cre_bist_collar (
  input  logic        clk,
  input  logic        reset,

  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [6:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  output logic        macro_read_enable,
  output logic [6:0]  macro_read_address,
  output logic        macro_write_enable,
  output logic [6:0]  macro_write_address,
  output logic [63:0] macro_write_data,
  input  logic [63:0] macro_read_data,

  output logic        fail
);

  logic mismatch;

  // Input select
  assign macro_read_enable   = bist_select ? bist_read : read_enable;
  assign macro_read_address  = bist_select ? bist_address : read_address;
  assign macro_write_enable  = bist_select ? bist_write : write_enable;
  assign macro_write_address = bist_select ? bist_address : write_address;
  assign macro_write_data    = bist_select ? {64{bist_data}} : write_data;

  // Read compare
  assign mismatch = macro_read_data != {64{bist_expect}};

  always_ff @(posedge clk) begin
    if (reset) begin
      fail <= 1'b0;
    end else if (bist_compare && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
