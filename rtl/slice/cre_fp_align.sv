// -----------------------------------------------------------------------------
// cre_fp_align.sv  Two-sum alignment and near difference
// -----------------------------------------------------------------------------
module cre_fp_align #(
  parameter  int EXPONENT_WIDTH = 11,
  parameter  int FRACTION_WIDTH = 52,
  localparam int WORD           = EXPONENT_WIDTH + FRACTION_WIDTH + 1,
  localparam int PRECISION      = FRACTION_WIDTH + 1,
  localparam int GUARD          = FRACTION_WIDTH + 2,
  localparam int SHIFT_WIDTH    = $clog2(PRECISION + 2)
) (
  input  logic [WORD-1:0]        larger,
  input  logic [WORD-1:0]        smaller,
  input  logic                   subtract,
  input  logic [SHIFT_WIDTH-1:0] distance,
  output logic [PRECISION:0]     far_addend,
  output logic [GUARD-1:0]       far_low,
  output logic                   low_zero,
  output logic                   low_sticky_middle,
  output logic                   low_sticky_lost,
  output logic [PRECISION:0]     near_difference,
  output logic                   near_sign
);

  // Mantissas
  logic [PRECISION-1:0] larger_mantissa;
  logic [PRECISION-1:0] smaller_mantissa;

  assign larger_mantissa  = {larger[WORD-2:FRACTION_WIDTH] != '0, larger[FRACTION_WIDTH-1:0]};
  assign smaller_mantissa = {smaller[WORD-2:FRACTION_WIDTH] != '0, smaller[FRACTION_WIDTH-1:0]};

  // Far path alignment, with the addend inverted for a subtraction
  logic [PRECISION-1:0] far_high;

  assign {far_high, far_low} = {smaller_mantissa, {GUARD{1'b0}}} >> distance;
  assign far_addend = {1'b0, far_high} ^ {(PRECISION + 1){subtract}};

  // Trailing zeros of the smaller mantissa. A zero mantissa counts one more
  // than its width, above every aligned distance.
  logic [PRECISION:0]     smaller_reversed;
  logic [SHIFT_WIDTH-1:0] trailing;

  assign smaller_reversed[0] = 1'b0;
  assign smaller_reversed[1] = smaller[WORD-2:FRACTION_WIDTH] != '0;

  for (genvar bit_index = 2; bit_index <= PRECISION; bit_index++) begin : g_reverse
    assign smaller_reversed[bit_index] = smaller[FRACTION_WIDTH+1-bit_index];
  end

  cre_fp_lzc #(
    .WIDTH (PRECISION + 1)
  ) u_trailing (
    .data  (smaller_reversed),
    .count (trailing)
  );

  // Discarded bits: bit j of the smaller mantissa lands below the high part
  // exactly when j is under the distance
  assign low_zero          = trailing >= distance;
  assign low_sticky_middle = (SHIFT_WIDTH + 1)'(trailing) + (SHIFT_WIDTH + 1)'(1) < (SHIFT_WIDTH + 1)'(distance);
  assign low_sticky_lost   = (SHIFT_WIDTH + 1)'(trailing) + (SHIFT_WIDTH + 1)'(2) < (SHIFT_WIDTH + 1)'(distance);

  // Near path difference: equal exponents may leave the smaller operand first.
  // The sum without carry in is the inverse of the reversed difference.
  logic [PRECISION:0]   near_larger;
  logic [PRECISION:0]   near_smaller;
  logic [PRECISION+1:0] forward;
  logic [PRECISION+1:0] forward_minus_one;

  assign near_larger  = {larger_mantissa, 1'b0};
  assign near_smaller = distance[0] ? {1'b0, smaller_mantissa} : {smaller_mantissa, 1'b0};

  cre_fp_compound_add #(
    .WIDTH (PRECISION + 1)
  ) u_forward (
    .first        (near_larger),
    .second       (~near_smaller),
    .sum          (forward_minus_one),
    .sum_plus_one (forward)
  );

  assign near_difference = forward[PRECISION+1] ? forward[PRECISION:0] : ~forward_minus_one[PRECISION:0];
  assign near_sign       = forward[PRECISION+1] ? larger[WORD-1] : smaller[WORD-1];

endmodule
