// -----------------------------------------------------------------------------
// cre_slice.sv  Slice partition: queue, hazard tracker, adder, banks
// -----------------------------------------------------------------------------

module cre_slice
  import cre_pkg::QUEUE_DEPTH;
  import cre_pkg::RETURN_DEPTH;
  import cre_pkg::ROW_WIDTH;
  import cre_pkg::MACRO_ROWS;
  import cre_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        upd_valid,
  input  logic        upd_format,
  input  logic [7:0]  upd_row,
  input  logic [63:0] upd_data,
  input  logic        drn_valid,
  input  logic [7:0]  drn_row,
  output logic [1:0]  credit_return,

  output logic        ret_valid,
  output logic [63:0] ret_high,
  output logic [63:0] ret_low,
  input  logic        ret_pop,

  output logic        init_done,
  output logic        idle,

  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [6:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic [3:0]  bist_fail
);

  logic                          reset;

  slice_op_t                     update_op;
  slice_op_t                     drain_op;
  logic                          head_valid;
  slice_op_t                     head_op;
  logic                          next_valid;
  slice_op_t                     next_op;
  logic                          queue_empty;

  logic                          issue_head;
  logic                          issue_next;
  logic [1:0]                    read_enable;
  logic [1:0][ADDRESS_WIDTH-1:0] read_address;
  logic [1:0]                    select_write;
  logic [1:0]                    select_previous;
  logic                          update_read_bank;
  logic                          drain_read_valid;
  logic                          drain_read_bank;
  logic                          update_write_valid;
  logic [ROW_WIDTH-1:0]          update_write_row;
  logic                          drain_write_valid;
  logic [ROW_WIDTH-1:0]          drain_write_row;
  logic                          pipeline_busy;

  logic [63:0]                   read_addend;
  logic                          read_format;
  logic [63:0]                   bank_read_high [2];
  logic [63:0]                   bank_read_low [2];
  logic [63:0]                   operand_high;
  logic [63:0]                   operand_low;
  logic [63:0]                   operand_addend;
  logic                          operand_format;
  logic [63:0]                   sum_high;
  logic [63:0]                   sum_low;

  logic                          clearing;
  logic [ADDRESS_WIDTH-1:0]      clear_address;
  logic                          clear_pending;

  logic [1:0]                    update_to_bank;
  logic [1:0]                    drain_to_bank;
  logic [1:0]                    write_valid;
  logic [1:0][ADDRESS_WIDTH-1:0] write_address;
  logic [1:0][63:0]              write_high;
  logic [1:0][63:0]              write_low;

  logic                          collar_select;
  logic                          collar_write;
  logic                          collar_read;
  logic [6:0]                    collar_address;
  logic                          collar_data;
  logic                          collar_compare;
  logic                          collar_expect;

  logic                          return_valid;

  // ---------------------------------------------------------------------------
  // Reset and scan
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Scan chains are stitched in the layout, so scan_out is tied low here.
  logic unused_scan;
  assign unused_scan = ^{test_mode, scan_en, scan_in};
  assign scan_out    = '0;

  // ---------------------------------------------------------------------------
  // Input queue
  // ---------------------------------------------------------------------------

  // Drain ops carry the update's data and format, which they never use, so
  // that every queue entry loads its data from one source.
  always_comb begin
    update_op.drain  = 1'b0;
    update_op.format = upd_format;
    update_op.row    = upd_row;
    update_op.data   = upd_data;
    drain_op.drain   = 1'b1;
    drain_op.format  = upd_format;
    drain_op.row     = drn_row;
    drain_op.data    = upd_data;
  end

  cre_input_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) input_queue (
    .clk          (clk),
    .reset        (reset),
    .update_valid (upd_valid),
    .update_op    (update_op),
    .drain_valid  (drn_valid),
    .drain_op     (drain_op),
    .pop_count    ({issue_head & issue_next, issue_head ^ issue_next}),
    .head_valid   (head_valid),
    .head_op      (head_op),
    .next_valid   (next_valid),
    .next_op      (next_op),
    .empty        (queue_empty)
  );

  // Registered to keep the issue decision off the slice pins
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 2'd0;
    end else begin
      credit_return <= {issue_head & issue_next, issue_head ^ issue_next};
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  cre_hazard_tracker hazard_tracker (
    .clk                (clk),
    .reset              (reset),
    .enable             (init_done),
    .head_valid         (head_valid),
    .head_drain         (head_op.drain),
    .head_row           (head_op.row),
    .next_valid         (next_valid),
    .next_drain         (next_op.drain),
    .next_row           (next_op.row),
    .issue_head         (issue_head),
    .issue_next         (issue_next),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .select_write       (select_write),
    .select_previous    (select_previous),
    .update_read_bank   (update_read_bank),
    .drain_read_valid   (drain_read_valid),
    .drain_read_bank    (drain_read_bank),
    .update_write_valid (update_write_valid),
    .update_write_row   (update_write_row),
    .drain_write_valid  (drain_write_valid),
    .drain_write_row    (drain_write_row),
    .busy               (pipeline_busy)
  );

  // Addend of the issued update
  always_ff @(posedge clk) begin
    read_addend <= head_op.drain ? next_op.data : head_op.data;
    read_format <= head_op.drain ? next_op.format : head_op.format;
  end

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    operand_high   <= update_read_bank ? bank_read_high[1] : bank_read_high[0];
    operand_low    <= update_read_bank ? bank_read_low[1] : bank_read_low[0];
    operand_addend <= read_addend;
    operand_format <= read_format;
  end

  cre_return_fifo #(
    .DEPTH (RETURN_DEPTH)
  ) return_fifo (
    .clk       (clk),
    .reset     (reset),
    .push      (drain_read_valid),
    .push_high (drain_read_bank ? bank_read_high[1] : bank_read_high[0]),
    .push_low  (drain_read_bank ? bank_read_low[1] : bank_read_low[0]),
    .pop       (ret_pop),
    .valid     (return_valid),
    .head_high (ret_high),
    .head_low  (ret_low)
  );

  assign ret_valid = return_valid;

  // ---------------------------------------------------------------------------
  // Compensated adder
  // ---------------------------------------------------------------------------

  cre_comp_adder comp_adder (
    .clk      (clk),
    .format   (operand_format),
    .high     (operand_high),
    .low      (operand_low),
    .addend   (operand_addend),
    .sum_high (sum_high),
    .sum_low  (sum_low)
  );

  // ---------------------------------------------------------------------------
  // Clear after reset
  // ---------------------------------------------------------------------------

  // Both banks clear one address per cycle. init_done waits for the last
  // write to leave the WB register.
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing      <= 1'b1;
      clear_address <= '0;
      clear_pending <= 1'b0;
      init_done     <= 1'b0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 1'b1;
      end
      if (clearing && clear_address == ADDRESS_WIDTH'(MACRO_ROWS - 1)) begin
        clearing <= 1'b0;
      end
      clear_pending <= clearing;
      init_done     <= init_done | (~clearing & ~clear_pending);
    end
  end

  // ---------------------------------------------------------------------------
  // Write back
  // ---------------------------------------------------------------------------

  // Drain ops write +0 in their WB slot, which is also their forwarded value.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      update_to_bank[b] = update_write_valid & (update_write_row[0] == b[0]);
      drain_to_bank[b]  = drain_write_valid & (drain_write_row[0] == b[0]);
      write_valid[b]    = clearing | update_to_bank[b] | drain_to_bank[b];
      if (clearing) begin
        write_address[b] = clear_address;
      end else if (update_to_bank[b]) begin
        write_address[b] = update_write_row[ROW_WIDTH-1:1];
      end else begin
        write_address[b] = drain_write_row[ROW_WIDTH-1:1];
      end
      write_high[b] = sum_high & {64{update_to_bank[b]}};
      write_low[b]  = sum_low & {64{update_to_bank[b]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Memory BIST inputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      collar_select  <= 1'b0;
      collar_write   <= 1'b0;
      collar_read    <= 1'b0;
      collar_compare <= 1'b0;
    end else begin
      collar_select  <= bist_select;
      collar_write   <= bist_write;
      collar_read    <= bist_read;
      collar_compare <= bist_compare;
    end
  end

  always_ff @(posedge clk) begin
    collar_address <= bist_address;
    collar_data    <= bist_data;
    collar_expect  <= bist_expect;
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  cre_bank bank0 (
    .clk             (clk),
    .reset           (reset),
    .read_enable     (read_enable[0]),
    .read_address    (read_address[0]),
    .select_write    (select_write[0]),
    .select_previous (select_previous[0]),
    .read_high       (bank_read_high[0]),
    .read_low        (bank_read_low[0]),
    .write_valid     (write_valid[0]),
    .write_address   (write_address[0]),
    .write_high      (write_high[0]),
    .write_low       (write_low[0]),
    .bist_select     (collar_select),
    .bist_write      (collar_write),
    .bist_read       (collar_read),
    .bist_address    (collar_address),
    .bist_data       (collar_data),
    .bist_compare    (collar_compare),
    .bist_expect     (collar_expect),
    .bist_fail       (bist_fail[1:0])
  );

  cre_bank bank1 (
    .clk             (clk),
    .reset           (reset),
    .read_enable     (read_enable[1]),
    .read_address    (read_address[1]),
    .select_write    (select_write[1]),
    .select_previous (select_previous[1]),
    .read_high       (bank_read_high[1]),
    .read_low        (bank_read_low[1]),
    .write_valid     (write_valid[1]),
    .write_address   (write_address[1]),
    .write_high      (write_high[1]),
    .write_low       (write_low[1]),
    .bist_select     (collar_select),
    .bist_write      (collar_write),
    .bist_read       (collar_read),
    .bist_address    (collar_address),
    .bist_data       (collar_data),
    .bist_compare    (collar_compare),
    .bist_expect     (collar_expect),
    .bist_fail       (bist_fail[3:2])
  );

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= init_done & queue_empty & ~pipeline_busy & ~return_valid & ~upd_valid & ~drn_valid;
    end
  end

endmodule
