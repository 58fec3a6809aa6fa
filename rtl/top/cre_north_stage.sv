// -----------------------------------------------------------------------------
// cre_north_stage.sv  North slice staging registers in the row channel
// -----------------------------------------------------------------------------

module cre_north_stage
  import cre_pkg::*;
#(
  parameter int HOLD_DEPTH   = 3,
  parameter int RETURN_SLOTS = 3
) (
  input  logic                  clk,

  // Reset
  input  logic                  column_reset,
  output logic                  slice_rst,

  // Update bus from the ingress
  input  logic                  upd_valid,
  input  logic                  upd_format,
  input  logic [ROW_WIDTH-1:0]  upd_row,
  input  logic [WORD_WIDTH-1:0] upd_data,
  input  logic                  drn_valid,
  input  logic [ROW_WIDTH-1:0]  drn_row,
  output logic [1:0]            credit_return,

  // Update bus to the slice
  output logic                  slice_upd_valid,
  output logic                  slice_upd_format,
  output logic [ROW_WIDTH-1:0]  slice_upd_row,
  output logic [WORD_WIDTH-1:0] slice_upd_data,
  output logic                  slice_drn_valid,
  output logic [ROW_WIDTH-1:0]  slice_drn_row,
  input  logic [1:0]            slice_credit_return,

  // Return bus from the slice
  input  logic                  slice_ret_valid,
  input  logic [WORD_WIDTH-1:0] slice_ret_high,
  input  logic [WORD_WIDTH-1:0] slice_ret_low,
  output logic                  slice_ret_pop,

  // Return bus to the drain's buffer
  output logic                  ret_valid,
  output logic [WORD_WIDTH-1:0] ret_high,
  output logic [WORD_WIDTH-1:0] ret_low,
  input  logic                  ret_credit,

  // Memory BIST
  input  logic                  bist_select,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic [6:0]            bist_address,
  input  logic                  bist_data,
  input  logic                  bist_compare,
  input  logic                  bist_expect,
  output logic [MACROS-1:0]     bist_fail,
  output logic                  slice_bist_select,
  output logic                  slice_bist_write,
  output logic                  slice_bist_read,
  output logic [6:0]            slice_bist_address,
  output logic                  slice_bist_data,
  output logic                  slice_bist_compare,
  output logic                  slice_bist_expect,
  input  logic [MACROS-1:0]     slice_bist_fail
);

  localparam int SLOT_WIDTH = $clog2(RETURN_SLOTS + 1);

  // One cycle's operations for the slice, the update ahead of the drain
  typedef struct packed {
    logic                  update;
    logic                  format;
    logic [ROW_WIDTH-1:0]  row;
    logic [WORD_WIDTH-1:0] data;
    logic                  drain;
    logic [ROW_WIDTH-1:0]  drain_row;
  } bundle_t;

  logic                    reset;

  bundle_t                 arriving;
  logic [1:0]              arriving_count;
  bundle_t                 held [HOLD_DEPTH];
  logic [HOLD_DEPTH-1:0]   held_valid;
  logic [HOLD_DEPTH-1:0]   hold_write;
  logic [HOLD_DEPTH-1:0]   hold_read;
  bundle_t                 held_head;
  logic                    holding;
  bundle_t                 candidate;
  logic [1:0]              candidate_count;
  logic [CREDIT_WIDTH-1:0] queue_credit;
  logic [CREDIT_WIDTH-1:0] queue_room;
  logic                    send;
  logic                    push;
  logic                    pop;

  logic [SLOT_WIDTH-1:0]   return_credit;
  logic                    fetch;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // The reset and memory-test registers of the four stages hold equal
  // values, and synthesis would merge them into one flop that drives every
  // north slice across the array (run ST-2), so each stage keeps its own.
  (* keep *)
  always_ff @(posedge clk) begin
    reset <= column_reset;
  end

  assign slice_rst = reset;

  // ---------------------------------------------------------------------------
  // Update bus
  // ---------------------------------------------------------------------------

  assign arriving.update    = upd_valid;
  assign arriving.format    = upd_format;
  assign arriving.row       = upd_row;
  assign arriving.data      = upd_data;
  assign arriving.drain     = drn_valid;
  assign arriving.drain_row = drn_row;
  assign arriving_count     = {1'b0, upd_valid} + {1'b0, drn_valid};

  always_comb begin
    held_head = '0;
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      held_head = held_head | (held[i] & {$bits(bundle_t){hold_read[i]}});
    end
  end

  assign holding         = |held_valid;
  assign candidate       = holding ? held_head : arriving;
  assign candidate_count = {1'b0, candidate.update} + {1'b0, candidate.drain};

  // Free queue entries take the slice's returns from the registered copy that
  // also goes to the ingress, so no slice output reaches the send decision.
  assign queue_room = queue_credit + CREDIT_WIDTH'(credit_return);
  assign send       = CREDIT_WIDTH'(candidate_count) <= queue_room;
  assign push       = (arriving_count != 2'd0) & (holding | ~send);
  assign pop        = holding & send;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_credit <= CREDIT_WIDTH'(QUEUE_DEPTH);
    end else if (send) begin
      queue_credit <= queue_room - CREDIT_WIDTH'(candidate_count);
    end else begin
      queue_credit <= queue_room;
    end
  end

  always_ff @(posedge clk) begin
    credit_return <= slice_credit_return;
  end

  // Hold entries, filled in order while the slice queue is full
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_write <= HOLD_DEPTH'(1);
      hold_read  <= HOLD_DEPTH'(1);
      held_valid <= '0;
    end else begin
      if (push) begin
        hold_write <= {hold_write[HOLD_DEPTH-2:0], hold_write[HOLD_DEPTH-1]};
      end
      if (pop) begin
        hold_read <= {hold_read[HOLD_DEPTH-2:0], hold_read[HOLD_DEPTH-1]};
      end
      held_valid <= (held_valid & ~(hold_read & {HOLD_DEPTH{pop}})) | (hold_write & {HOLD_DEPTH{push}});
    end
  end

  // The entry at the write pointer takes the bus every cycle while it is free
  // or leaving, so the wire from the ingress meets no enable of its own.
  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      if (hold_write[i] && (!held_valid[i] || (hold_read[i] && pop))) begin
        held[i] <= arriving;
      end
    end
  end

  // Slice pins
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_upd_valid <= 1'b0;
      slice_drn_valid <= 1'b0;
    end else begin
      slice_upd_valid <= send & candidate.update;
      slice_drn_valid <= send & candidate.drain;
    end
  end

  always_ff @(posedge clk) begin
    slice_upd_format <= candidate.format;
    slice_upd_row    <= candidate.row;
    slice_upd_data   <= candidate.data;
    slice_drn_row    <= candidate.drain_row;
  end

  // ---------------------------------------------------------------------------
  // Return bus
  // ---------------------------------------------------------------------------

  // The pop reaches the slice from a flop, so the next head is seen only a
  // cycle after a pop. The FIFO is therefore popped every second cycle at
  // most, the rate at which the drain takes rows.
  assign fetch = slice_ret_valid & ~slice_ret_pop & (return_credit != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_ret_pop <= 1'b0;
      ret_valid     <= 1'b0;
      return_credit <= SLOT_WIDTH'(RETURN_SLOTS);
    end else begin
      slice_ret_pop <= fetch;
      ret_valid     <= slice_ret_pop;
      return_credit <= return_credit - SLOT_WIDTH'(fetch) + SLOT_WIDTH'(ret_credit);
    end
  end

  always_ff @(posedge clk) begin
    ret_high <= slice_ret_high;
    ret_low  <= slice_ret_low;
  end

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  (* keep *)
  always_ff @(posedge clk) begin
    slice_bist_select  <= bist_select;
    slice_bist_write   <= bist_write;
    slice_bist_read    <= bist_read;
    slice_bist_address <= bist_address;
    slice_bist_data    <= bist_data;
    slice_bist_compare <= bist_compare;
    slice_bist_expect  <= bist_expect;
    bist_fail          <= slice_bist_fail;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic reset_applied;

  cre_reset_seen u_reset_seen (
    .clk   (clk),
    .reset (reset),
    .seen  (reset_applied)
  );

  hold_overflow : assert property (@(posedge clk) disable iff (reset || !reset_applied) !(push && |(held_valid & hold_write & ~(hold_read & {HOLD_DEPTH{pop}}))));
  queue_ceiling : assert property (@(posedge clk) disable iff (reset || !reset_applied) queue_room <= CREDIT_WIDTH'(QUEUE_DEPTH));
  return_ceiling : assert property (@(posedge clk) disable iff (reset || !reset_applied) return_credit <= SLOT_WIDTH'(RETURN_SLOTS));

endmodule
