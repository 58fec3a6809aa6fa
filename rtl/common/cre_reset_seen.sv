// -----------------------------------------------------------------------------
// cre_reset_seen.sv  Enable for assertions after a full reset
// -----------------------------------------------------------------------------

module cre_reset_seen (
  input  logic clk,
  input  logic reset,
  output logic seen
);

  // Registers start unknown at power-on, and a reset synchronizer's output can
  // pulse for up to three edges before the real reset arrives. Only a reset of
  // four cycles or more counts. Nothing here reaches the netlist.
  logic [2:0] length = '0;
  logic       done   = 1'b0;

  always_ff @(posedge clk) begin
    length <= reset ? length + 3'(length < 3'd4) : 3'd0;
    if (length == 3'd4) begin
      done <= 1'b1;
    end
  end

  assign seen = done;

endmodule
