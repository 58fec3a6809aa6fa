// -----------------------------------------------------------------------------
// cre_fp_update_lane.sv  Compensated update of one floating-point lane
// -----------------------------------------------------------------------------
module cre_fp_update_lane #(
  parameter  int EXPONENT_WIDTH = 11,
  parameter  int FRACTION_WIDTH = 52,
  localparam int WORD           = EXPONENT_WIDTH + FRACTION_WIDTH + 1
) (
  input  logic            clk,
  input  logic [WORD-1:0] high,
  input  logic [WORD-1:0] low,
  input  logic [WORD-1:0] addend,
  output logic [WORD-1:0] sum_high,
  output logic [WORD-1:0] sum_low
);

  // ---------------------------------------------------------------------------
  // Register plan
  // ---------------------------------------------------------------------------
  // Seven registers over the three steps, at most two of the blocks (order,
  // align, add, round, normalize) in a cycle. The cycle that ends at the
  // write-back register holds only step C's normalization and the format
  // select, because its wires run out to both banks.
  localparam bit FIRST_ORDER   = 1'b0;
  localparam bit FIRST_ALIGN   = 1'b1;
  localparam bit FIRST_ADD     = 1'b0;
  localparam bit FIRST_ROUND   = 1'b1;
  localparam bit FIRST_OUTPUT  = 1'b0;
  localparam bit FOLD_ORDER    = 1'b1;
  localparam bit FOLD_ALIGN    = 1'b0;
  localparam bit FOLD_ADD      = 1'b1;
  localparam bit FOLD_ROUND    = 1'b0;
  localparam bit FOLD_OUTPUT   = 1'b1;
  localparam bit FINAL_ORDER   = 1'b0;
  localparam bit FINAL_ALIGN   = 1'b1;
  localparam bit FINAL_ADD     = 1'b0;
  localparam bit FINAL_ROUND   = 1'b1;
  localparam bit FINAL_OUTPUT  = 1'b0;

  localparam int FIRST_DEPTH = int'(FIRST_ORDER) + int'(FIRST_ALIGN) + int'(FIRST_ADD) + int'(FIRST_ROUND) + int'(FIRST_OUTPUT);
  localparam int FOLD_DEPTH  = int'(FOLD_ORDER) + int'(FOLD_ALIGN) + int'(FOLD_ADD) + int'(FOLD_ROUND) + int'(FOLD_OUTPUT);
  localparam int FINAL_DEPTH = int'(FINAL_ORDER) + int'(FINAL_ALIGN) + int'(FINAL_ADD) + int'(FINAL_ROUND) + int'(FINAL_OUTPUT);

  // The hazard tracker's distances follow the package's adder latency.
  if (FIRST_DEPTH + FOLD_DEPTH + FINAL_DEPTH != cre_slice_pkg::ADDER_LATENCY) begin : g_latency_mismatch
    $fatal(1, "register plan of %0d stages differs from ADDER_LATENCY", FIRST_DEPTH + FOLD_DEPTH + FINAL_DEPTH);
  end

  // Step A: two-sum of the high word and the addend
  logic [WORD-1:0] first_sum;
  logic [WORD-1:0] first_error;
  logic            first_finite;

  cre_two_sum #(
    .EXPONENT_WIDTH (EXPONENT_WIDTH),
    .FRACTION_WIDTH (FRACTION_WIDTH),
    .ORDER_STAGE    (FIRST_ORDER),
    .ALIGN_STAGE    (FIRST_ALIGN),
    .ADD_STAGE      (FIRST_ADD),
    .ROUND_STAGE    (FIRST_ROUND),
    .OUTPUT_STAGE   (FIRST_OUTPUT)
  ) u_step_a (
    .clk        (clk),
    .first      (high),
    .second     (addend),
    .sum        (first_sum),
    .error      (first_error),
    .sum_finite (first_finite)
  );

  // Step B: fold the error into the low word
  // A non-finite sum clears the low word, so that steps B and C pass it with +0.
  logic [WORD-1:0] low_delayed;
  logic [WORD-1:0] fold_low;
  logic [WORD-1:0] folded;

  cre_fp_delay #(
    .WIDTH (WORD),
    .DEPTH (FIRST_DEPTH)
  ) u_low_delay (
    .clk     (clk),
    .data    (low),
    .delayed (low_delayed)
  );

  assign fold_low = first_finite ? low_delayed : '0;

  cre_two_sum #(
    .EXPONENT_WIDTH (EXPONENT_WIDTH),
    .FRACTION_WIDTH (FRACTION_WIDTH),
    .ORDER_STAGE    (FOLD_ORDER),
    .ALIGN_STAGE    (FOLD_ALIGN),
    .ADD_STAGE      (FOLD_ADD),
    .ROUND_STAGE    (FOLD_ROUND),
    .OUTPUT_STAGE   (FOLD_OUTPUT)
  ) u_step_b (
    .clk        (clk),
    .first      (fold_low),
    .second     (first_error),
    .sum        (folded),
    .error      (),
    .sum_finite ()
  );

  // Step C: two-sum of the rounded sum and the folded low word
  logic [WORD-1:0] first_sum_delayed;

  cre_fp_delay #(
    .WIDTH (WORD),
    .DEPTH (FOLD_DEPTH)
  ) u_sum_delay (
    .clk     (clk),
    .data    (first_sum),
    .delayed (first_sum_delayed)
  );

  cre_two_sum #(
    .EXPONENT_WIDTH (EXPONENT_WIDTH),
    .FRACTION_WIDTH (FRACTION_WIDTH),
    .ORDER_STAGE    (FINAL_ORDER),
    .ALIGN_STAGE    (FINAL_ALIGN),
    .ADD_STAGE      (FINAL_ADD),
    .ROUND_STAGE    (FINAL_ROUND),
    .OUTPUT_STAGE   (FINAL_OUTPUT)
  ) u_step_c (
    .clk        (clk),
    .first      (first_sum_delayed),
    .second     (folded),
    .sum        (sum_high),
    .error      (sum_low),
    .sum_finite ()
  );

endmodule
