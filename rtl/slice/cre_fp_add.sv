// -----------------------------------------------------------------------------
// cre_fp_add.sv  Two-sum compound add, error candidates, near count
// -----------------------------------------------------------------------------
module cre_fp_add #(
  parameter  int EXPONENT_WIDTH = 11,
  parameter  int FRACTION_WIDTH = 52,
  localparam int WORD           = EXPONENT_WIDTH + FRACTION_WIDTH + 1,
  localparam int PRECISION      = FRACTION_WIDTH + 1,
  localparam int GUARD          = FRACTION_WIDTH + 2,
  localparam int NEAR_COUNT     = $clog2(PRECISION + 2),
  localparam int LOW_COUNT      = $clog2(GUARD),
  localparam int SCALE_WIDTH    = EXPONENT_WIDTH + 2,
  localparam int DENORMAL_SHIFT = $clog2(GUARD + 1 + FRACTION_WIDTH)
) (
  input  logic [WORD-1:0]           larger,
  input  logic                      subtract,
  input  logic [PRECISION:0]        far_addend,
  input  logic [GUARD-1:0]          far_low,
  input  logic                      low_zero,
  input  logic [PRECISION:0]        near_difference,
  output logic [PRECISION:0]        high,
  output logic [PRECISION:0]        high_next,
  output logic [GUARD-1:0]          low_negated,
  output logic [LOW_COUNT-1:0]      plain_zeros,
  output logic [LOW_COUNT-1:0]      negated_zeros,
  output logic [NEAR_COUNT-1:0]     near_shift,
  output logic [SCALE_WIDTH-1:0]    error_base,
  output logic [SCALE_WIDTH-1:0]    error_low_base,
  output logic [DENORMAL_SHIFT-1:0] denormal_shift
);

  // Larger operand fields
  logic [EXPONENT_WIDTH-1:0] larger_exponent;
  logic [EXPONENT_WIDTH-1:0] larger_effective;
  logic [PRECISION-1:0]      larger_mantissa;

  assign larger_exponent  = larger[WORD-2:FRACTION_WIDTH];
  assign larger_effective = {larger_exponent[EXPONENT_WIDTH-1:1], larger_exponent[0] | (larger_exponent == '0)};
  assign larger_mantissa  = {larger_exponent != '0, larger[FRACTION_WIDTH-1:0]};

  // High part: sum and sum plus one. A subtraction borrows from the high part
  // unless the low part is zero, so its plain sum is the compound sum.
  logic [PRECISION+1:0] plain;
  logic [PRECISION+1:0] plus_one;

  cre_fp_compound_add #(
    .WIDTH (PRECISION + 1)
  ) u_add (
    .first        ({1'b0, larger_mantissa}),
    .second       (far_addend),
    .sum          (plain),
    .sum_plus_one (plus_one)
  );

  assign high      = (subtract & low_zero) ? plus_one[PRECISION:0] : plain[PRECISION:0];
  assign high_next = plus_one[PRECISION:0];

  // Error candidates: the discarded bits and their negation, with the leading
  // zeros of each below its top bit
  cre_fp_negate #(
    .WIDTH (GUARD)
  ) u_negate (
    .data   (far_low),
    .result (low_negated)
  );

  cre_fp_lzc #(
    .WIDTH (GUARD - 1)
  ) u_plain_lzc (
    .data  (far_low[GUARD-2:0]),
    .count (plain_zeros)
  );

  cre_fp_lzc #(
    .WIDTH (GUARD - 1)
  ) u_negated_lzc (
    .data  (low_negated[GUARD-2:0]),
    .count (negated_zeros)
  );

  // Near path shift. A marker bit at the exponent limit stops the count there,
  // so no compare follows it.
  logic [PRECISION+1:0] near_marker;

  assign near_marker = (PRECISION + 2)'(1 << (PRECISION + 1)) >> larger_effective;

  cre_fp_lzc #(
    .WIDTH (PRECISION + 1)
  ) u_near_lzc (
    .data  (near_difference | near_marker[PRECISION:0]),
    .count (near_shift)
  );

  // Exponent terms for the last stage
  assign error_base     = SCALE_WIDTH'(larger_effective) - SCALE_WIDTH'(FRACTION_WIDTH);
  assign error_low_base = SCALE_WIDTH'(larger_effective) - SCALE_WIDTH'(FRACTION_WIDTH + 2);
  assign denormal_shift = DENORMAL_SHIFT'(2 * FRACTION_WIDTH + 3) - DENORMAL_SHIFT'(larger_effective);

endmodule
