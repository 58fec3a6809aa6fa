// -----------------------------------------------------------------------------
// cre_bank.sv  One bank: high and low macros, WB and forwarding
// -----------------------------------------------------------------------------

module cre_bank (
  input  logic        clk,
  input  logic        reset,

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        select_write,
  input  logic        select_previous,
  output logic [63:0] read_high,
  output logic [63:0] read_low,

  input  logic        write_valid,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_high,
  input  logic [63:0] write_low,

  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [6:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic [1:0]  bist_fail
);

  logic        wb_enable;
  logic [6:0]  wb_address;
  logic [63:0] wb_high;
  logic [63:0] wb_low;
  logic [63:0] previous_high;
  logic [63:0] previous_low;

  logic        high_read_enable;
  logic [6:0]  high_read_address;
  logic        high_write_enable;
  logic [6:0]  high_write_address;
  logic [63:0] high_write_data;
  logic [63:0] high_read_data;

  logic        low_read_enable;
  logic [6:0]  low_read_address;
  logic        low_write_enable;
  logic [6:0]  low_write_address;
  logic [63:0] low_write_data;
  logic [63:0] low_read_data;

  // ---------------------------------------------------------------------------
  // Write back
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_enable <= 1'b0;
    end else begin
      wb_enable <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb_address    <= write_address;
    wb_high       <= write_high;
    wb_low        <= write_low;
    previous_high <= wb_high;
    previous_low  <= wb_low;
  end

  // ---------------------------------------------------------------------------
  // Forward mux
  // ---------------------------------------------------------------------------

  always_comb begin
    if (select_write) begin
      read_high = wb_high;
      read_low  = wb_low;
    end else if (select_previous) begin
      read_high = previous_high;
      read_low  = previous_low;
    end else begin
      read_high = high_read_data;
      read_low  = low_read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // High word macro
  // ---------------------------------------------------------------------------

  cre_bist_collar high_collar (
    .clk                 (clk),
    .reset               (reset),
    .bist_select         (bist_select),
    .bist_write          (bist_write),
    .bist_read           (bist_read),
    .bist_address        (bist_address),
    .bist_data           (bist_data),
    .bist_compare        (bist_compare),
    .bist_expect         (bist_expect),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .write_enable        (wb_enable),
    .write_address       (wb_address),
    .write_data          (wb_high),
    .macro_read_enable   (high_read_enable),
    .macro_read_address  (high_read_address),
    .macro_write_enable  (high_write_enable),
    .macro_write_address (high_write_address),
    .macro_write_data    (high_write_data),
    .macro_read_data     (high_read_data),
    .fail                (bist_fail[0])
  );

  fakeregfile_128x64 high_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (high_read_enable),
    .wen_in    (high_write_enable),
    .raddr_in  (high_read_address),
    .waddr_in  (high_write_address),
    .wdata_in  (high_write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (high_read_data)
  );

  // ---------------------------------------------------------------------------
  // Low word macro
  // ---------------------------------------------------------------------------

  cre_bist_collar low_collar (
    .clk                 (clk),
    .reset               (reset),
    .bist_select         (bist_select),
    .bist_write          (bist_write),
    .bist_read           (bist_read),
    .bist_address        (bist_address),
    .bist_data           (bist_data),
    .bist_compare        (bist_compare),
    .bist_expect         (bist_expect),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .write_enable        (wb_enable),
    .write_address       (wb_address),
    .write_data          (wb_low),
    .macro_read_enable   (low_read_enable),
    .macro_read_address  (low_read_address),
    .macro_write_enable  (low_write_enable),
    .macro_write_address (low_write_address),
    .macro_write_data    (low_write_data),
    .macro_read_data     (low_read_data),
    .fail                (bist_fail[1])
  );

  fakeregfile_128x64 low_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (low_read_enable),
    .wen_in    (low_write_enable),
    .raddr_in  (low_read_address),
    .waddr_in  (low_write_address),
    .wdata_in  (low_write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (low_read_data)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic reset_applied;

  cre_reset_seen u_reset_seen (
    .clk   (clk),
    .reset (reset),
    .seen  (reset_applied)
  );

  high_same_row: assert property (@(posedge clk) disable iff (reset || !reset_applied)
    !(high_read_enable && high_write_enable && high_read_address == high_write_address));

  low_same_row: assert property (@(posedge clk) disable iff (reset || !reset_applied)
    !(low_read_enable && low_write_enable && low_read_address == low_write_address));

endmodule
