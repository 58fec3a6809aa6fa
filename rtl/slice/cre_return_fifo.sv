// -----------------------------------------------------------------------------
// cre_return_fifo.sv  Drained pairs waiting for the top
// -----------------------------------------------------------------------------

module cre_return_fifo
  import cre_pkg::RETURN_DEPTH;
#(
  parameter int DEPTH = RETURN_DEPTH
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        push,
  input  logic [63:0] push_high,
  input  logic [63:0] push_low,

  input  logic        pop,
  output logic        valid,
  output logic [63:0] head_high,
  output logic [63:0] head_low
);

  // One-hot pointers, so pop drives only the pointer and occupancy flops and
  // the head is an AND-OR of the entries.
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] occupied_next;
  logic [63:0]      storage_high [DEPTH];
  logic [63:0]      storage_low [DEPTH];

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always_comb begin
    occupied_next = occupied;
    if (pop) begin
      occupied_next = occupied_next & ~read_pointer;
    end
    if (push) begin
      occupied_next = occupied_next | write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= DEPTH'(1);
      read_pointer  <= DEPTH'(1);
      occupied      <= '0;
      valid         <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      occupied <= occupied_next;
      valid    <= |occupied_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_pointer[i]) begin
        storage_high[i] <= push_high;
        storage_low[i]  <= push_low;
      end
    end
  end

  always_comb begin
    head_high = '0;
    head_low  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_high = head_high | (storage_high[i] & {64{read_pointer[i]}});
      head_low  = head_low | (storage_low[i] & {64{read_pointer[i]}});
    end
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

  return_overflow: assert property (@(posedge clk) disable iff (reset || !reset_applied)
    !(push && |(occupied & write_pointer) && !(pop && read_pointer == write_pointer)));

  return_underflow: assert property (@(posedge clk) disable iff (reset || !reset_applied)
    !(pop && !valid));

endmodule
