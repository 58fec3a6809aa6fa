// -----------------------------------------------------------------------------
// cre_input_queue.sv  Slice input queue, two pushes and two pops
// -----------------------------------------------------------------------------

module cre_input_queue
  import cre_pkg::QUEUE_DEPTH;
  import cre_slice_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic       clk,
  input  logic       reset,

  input  logic       update_valid,
  input  slice_op_t  update_op,
  input  logic       drain_valid,
  input  slice_op_t  drain_op,

  input  logic [1:0] pop_count,

  output logic       head_valid,
  output slice_op_t  head_op,
  output logic       next_valid,
  output slice_op_t  next_op,
  output logic       empty
);

  // Entries shift toward the head, so the issue stage always compares the
  // fixed entries 0 and 1 straight from their flops.
  logic [DEPTH-1:0] valid;
  slice_op_t        entry [DEPTH];

  logic [DEPTH+1:0] valid_padded;
  slice_op_t        entry_padded [DEPTH+2];
  logic [DEPTH-1:0] kept_valid;
  slice_op_t        kept_entry [DEPTH];
  logic [DEPTH+1:0] filled;

  logic             incoming_valid [2];
  slice_op_t        incoming_op [2];

  logic [DEPTH-1:0] valid_next;
  slice_op_t        entry_next [DEPTH];

  // ---------------------------------------------------------------------------
  // Pop
  // ---------------------------------------------------------------------------

  always_comb begin
    valid_padded = {2'b00, valid};
    for (int i = 0; i < DEPTH; i++) begin
      entry_padded[i] = entry[i];
    end
    entry_padded[DEPTH]   = '0;
    entry_padded[DEPTH+1] = '0;

    for (int i = 0; i < DEPTH; i++) begin
      case (pop_count)
        2'd1: begin
          kept_valid[i] = valid_padded[i+1];
          kept_entry[i] = entry_padded[i+1];
        end
        2'd2: begin
          kept_valid[i] = valid_padded[i+2];
          kept_entry[i] = entry_padded[i+2];
        end
        default: begin
          kept_valid[i] = valid_padded[i];
          kept_entry[i] = entry_padded[i];
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Push
  // ---------------------------------------------------------------------------

  // Update first
  always_comb begin
    incoming_valid[0] = update_valid | drain_valid;
    incoming_op[0]    = update_valid ? update_op : drain_op;
    incoming_valid[1] = update_valid & drain_valid;
    incoming_op[1]    = drain_op;
  end

  // Fill the first two free slots
  always_comb begin
    filled = {kept_valid, 2'b11};
    for (int i = 0; i < DEPTH; i++) begin
      valid_next[i] = kept_valid[i];
      entry_next[i] = kept_entry[i];
      if (!kept_valid[i]) begin
        if (filled[i+1]) begin
          valid_next[i] = incoming_valid[0];
          entry_next[i] = incoming_op[0];
        end else if (filled[i]) begin
          valid_next[i] = incoming_valid[1];
          entry_next[i] = incoming_op[1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= entry_next[i];
    end
  end

  assign head_valid = valid[0];
  assign head_op    = entry[0];
  assign next_valid = valid[1];
  assign next_op    = entry[1];
  assign empty      = ~valid[0];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic reset_applied;

  cre_reset_seen u_reset_seen (
    .clk   (clk),
    .reset (reset),
    .seen  (reset_applied)
  );

  queue_overflow: assert property (@(posedge clk) disable iff (reset || !reset_applied)
    !(incoming_valid[0] && kept_valid[DEPTH-1]) && !(incoming_valid[1] && kept_valid[DEPTH-2]));

  queue_underflow: assert property (@(posedge clk) disable iff (reset || !reset_applied)
    !(pop_count != 2'd0 && !valid[0]) && !(pop_count[1] && !valid[1]) && pop_count != 2'd3);

endmodule
