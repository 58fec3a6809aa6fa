// -----------------------------------------------------------------------------
// cre_hazard_tracker.sv  Same-row stall and forward control
// -----------------------------------------------------------------------------

module cre_hazard_tracker
  import cre_pkg::ROW_WIDTH;
  import cre_slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          enable,

  input  logic                          head_valid,
  input  logic                          head_drain,
  input  logic [ROW_WIDTH-1:0]          head_row,
  input  logic                          next_valid,
  input  logic                          next_drain,
  input  logic [ROW_WIDTH-1:0]          next_row,

  output logic                          issue_head,
  output logic                          issue_next,

  output logic [1:0]                    read_enable,
  output logic [1:0][ADDRESS_WIDTH-1:0] read_address,

  output logic [1:0]                    select_write,
  output logic [1:0]                    select_previous,

  output logic                          update_read_bank,
  output logic                          drain_read_valid,
  output logic                          drain_read_bank,

  output logic                          update_write_valid,
  output logic [ROW_WIDTH-1:0]          update_write_row,
  output logic                          drain_write_valid,
  output logic [ROW_WIDTH-1:0]          drain_write_row,

  output logic                          busy
);

  // Tags of the operations issued 1 to TRACK_DISTANCE cycles ago
  logic [TRACK_DISTANCE:1] update_valid;
  logic [ROW_WIDTH-1:0]    update_row [1:TRACK_DISTANCE];
  logic [TRACK_DISTANCE:1] drain_valid;
  logic [ROW_WIDTH-1:0]    drain_row [1:TRACK_DISTANCE];

  logic [TRACK_DISTANCE:1] head_hit;
  logic [TRACK_DISTANCE:1] next_hit;
  logic                    head_stall;
  logic                    next_stall;
  logic                    head_ready;
  logic                    next_ready;

  logic                    update_issue;
  logic [ROW_WIDTH-1:0]    update_issue_row;
  logic                    drain_issue;
  logic [ROW_WIDTH-1:0]    drain_issue_row;

  logic [1:0]              bank_from_head;
  logic [1:0]              bank_issue;
  logic [1:0]              bank_forward_write;
  logic [1:0]              bank_forward_previous;

  // ---------------------------------------------------------------------------
  // Row compare
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int d = 1; d <= TRACK_DISTANCE; d++) begin
      head_hit[d] = (update_valid[d] && update_row[d] == head_row) || (drain_valid[d] && drain_row[d] == head_row);
      next_hit[d] = (update_valid[d] && update_row[d] == next_row) || (drain_valid[d] && drain_row[d] == next_row);
    end
  end

  assign head_stall = |head_hit[STALL_DISTANCE:1];
  assign next_stall = |next_hit[STALL_DISTANCE:1];

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  // Dual issue of an update and a drain op to the other bank
  assign head_ready = enable & head_valid & ~head_stall;
  assign next_ready = next_valid & ~next_stall & (next_drain != head_drain) & (next_row[0] != head_row[0]);

  assign issue_head = head_ready;
  assign issue_next = head_ready & next_ready;

  assign update_issue     = (issue_head & ~head_drain) | (issue_next & ~next_drain);
  assign update_issue_row = head_drain ? next_row : head_row;
  assign drain_issue      = (issue_head & head_drain) | (issue_next & next_drain);
  assign drain_issue_row  = head_drain ? head_row : next_row;

  // ---------------------------------------------------------------------------
  // Bank read and forward select
  // ---------------------------------------------------------------------------

  // Forwarded operations skip the macro read. A read at TRACK_DISTANCE would meet
  // the earlier write of the same row on the same edge.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_from_head[b]        = head_row[0] == b[0];
      bank_issue[b]            = bank_from_head[b] ? issue_head : issue_next;
      bank_forward_write[b]    = bank_from_head[b] ? head_hit[WRITE_DISTANCE] : next_hit[WRITE_DISTANCE];
      bank_forward_previous[b] = bank_from_head[b] ? head_hit[TRACK_DISTANCE] : next_hit[TRACK_DISTANCE];
      read_address[b]          = bank_from_head[b] ? head_row[ROW_WIDTH-1:1] : next_row[ROW_WIDTH-1:1];
      read_enable[b]           = bank_issue[b] & ~bank_forward_write[b] & ~bank_forward_previous[b];
    end
  end

  always_ff @(posedge clk) begin
    select_write    <= bank_issue & bank_forward_write;
    select_previous <= bank_issue & bank_forward_previous;
  end

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= '0;
      drain_valid  <= '0;
    end else begin
      update_valid <= {update_valid[TRACK_DISTANCE-1:1], update_issue};
      drain_valid  <= {drain_valid[TRACK_DISTANCE-1:1], drain_issue};
    end
  end

  always_ff @(posedge clk) begin
    update_row[1] <= update_issue_row;
    drain_row[1]  <= drain_issue_row;
    for (int d = 2; d <= TRACK_DISTANCE; d++) begin
      update_row[d] <= update_row[d-1];
      drain_row[d]  <= drain_row[d-1];
    end
  end

  assign update_read_bank   = update_row[1][0];
  assign drain_read_valid   = drain_valid[1];
  assign drain_read_bank    = drain_row[1][0];

  assign update_write_valid = update_valid[WRITE_DISTANCE];
  assign update_write_row   = update_row[WRITE_DISTANCE];
  assign drain_write_valid  = drain_valid[WRITE_DISTANCE];
  assign drain_write_row    = drain_row[WRITE_DISTANCE];

  assign busy = |update_valid | |drain_valid;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic reset_applied;

  cre_reset_seen u_reset_seen (
    .clk   (clk),
    .reset (reset),
    .seen  (reset_applied)
  );

  // Checked against the issued rows themselves, not the tags
  for (genvar d = 1; d <= STALL_DISTANCE; d++) begin : window
    update_in_stall_window: assert property (@(posedge clk) disable iff (reset || !reset_applied)
      !(update_issue && $past(update_issue, d) && update_issue_row == $past(update_issue_row, d))
      && !(update_issue && $past(drain_issue, d) && update_issue_row == $past(drain_issue_row, d)));

    drain_in_stall_window: assert property (@(posedge clk) disable iff (reset || !reset_applied)
      !(drain_issue && $past(update_issue, d) && drain_issue_row == $past(update_issue_row, d))
      && !(drain_issue && $past(drain_issue, d) && drain_issue_row == $past(drain_issue_row, d)));
  end

  one_read_per_bank: assert property (@(posedge clk) disable iff (reset || !reset_applied)
    !(issue_next && (head_row[0] == next_row[0] || head_drain == next_drain)));

  one_write_per_bank: assert property (@(posedge clk) disable iff (reset || !reset_applied)
    !(update_write_valid && drain_write_valid && update_write_row[0] == drain_write_row[0]));

endmodule
