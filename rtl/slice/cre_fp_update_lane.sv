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

  // Step A: two-sum of the high word and the addend
  logic [WORD-1:0] first_sum;
  logic [WORD-1:0] first_error;

  cre_two_sum #(
    .EXPONENT_WIDTH (EXPONENT_WIDTH),
    .FRACTION_WIDTH (FRACTION_WIDTH),
    .ALIGN_STAGE    (1'b1),
    .ROUND_STAGE    (1'b1),
    .OUTPUT_STAGE   (1'b1)
  ) u_step_a (
    .clk    (clk),
    .first  (high),
    .second (addend),
    .sum    (first_sum),
    .error  (first_error)
  );

  logic [WORD-1:0] low_delay [3];

  always_ff @(posedge clk) begin
    low_delay[0] <= low;
    low_delay[1] <= low_delay[0];
    low_delay[2] <= low_delay[1];
  end

  // Step B: fold the error into the low word
  // A non-finite sum clears the low word, so that steps B and C pass it with +0.
  logic            first_finite;
  logic [WORD-1:0] fold_low;
  logic [WORD-1:0] folded;

  assign first_finite = first_sum[WORD-2:FRACTION_WIDTH] != '1;
  assign fold_low     = first_finite ? low_delay[2] : '0;

  cre_two_sum #(
    .EXPONENT_WIDTH (EXPONENT_WIDTH),
    .FRACTION_WIDTH (FRACTION_WIDTH),
    .ALIGN_STAGE    (1'b1),
    .ROUND_STAGE    (1'b0),
    .OUTPUT_STAGE   (1'b1)
  ) u_step_b (
    .clk    (clk),
    .first  (fold_low),
    .second (first_error),
    .sum    (folded),
    .error  ()
  );

  logic [WORD-1:0] sum_delay [2];

  always_ff @(posedge clk) begin
    sum_delay[0] <= first_sum;
    sum_delay[1] <= sum_delay[0];
  end

  // Step C: two-sum of the rounded sum and the folded low word
  cre_two_sum #(
    .EXPONENT_WIDTH (EXPONENT_WIDTH),
    .FRACTION_WIDTH (FRACTION_WIDTH),
    .ALIGN_STAGE    (1'b1),
    .ROUND_STAGE    (1'b0),
    .OUTPUT_STAGE   (1'b0)
  ) u_step_c (
    .clk    (clk),
    .first  (sum_delay[1]),
    .second (folded),
    .sum    (sum_high),
    .error  (sum_low)
  );

endmodule
