// -----------------------------------------------------------------------------
// cre_fp_order.sv  Two-sum operand classes and exponent order
// -----------------------------------------------------------------------------
module cre_fp_order #(
  parameter  int EXPONENT_WIDTH = 11,
  parameter  int FRACTION_WIDTH = 52,
  localparam int WORD           = EXPONENT_WIDTH + FRACTION_WIDTH + 1,
  localparam int PRECISION      = FRACTION_WIDTH + 1,
  localparam int SHIFT_WIDTH    = $clog2(PRECISION + 2)
) (
  input  logic [WORD-1:0]        first,
  input  logic [WORD-1:0]        second,
  output logic [WORD-1:0]        larger,
  output logic [WORD-1:0]        smaller,
  output logic                   subtract,
  output logic                   near_path,
  output logic                   bypass,
  output logic                   special,
  output logic                   invalid,
  output logic [SHIFT_WIDTH-1:0] distance,
  output logic [SHIFT_WIDTH-1:0] trailing
);

  // Operand classes
  logic                      first_sign;
  logic                      second_sign;
  logic [EXPONENT_WIDTH-1:0] first_exponent;
  logic [EXPONENT_WIDTH-1:0] second_exponent;
  logic                      first_fraction_zero;
  logic                      second_fraction_zero;
  logic                      first_nan;
  logic                      second_nan;
  logic                      first_infinite;
  logic                      second_infinite;

  assign first_sign           = first[WORD-1];
  assign second_sign          = second[WORD-1];
  assign first_exponent       = first[WORD-2:FRACTION_WIDTH];
  assign second_exponent      = second[WORD-2:FRACTION_WIDTH];
  assign first_fraction_zero  = first[FRACTION_WIDTH-1:0] == '0;
  assign second_fraction_zero = second[FRACTION_WIDTH-1:0] == '0;
  assign first_nan            = (&first_exponent) & ~first_fraction_zero;
  assign second_nan           = (&second_exponent) & ~second_fraction_zero;
  assign first_infinite       = (&first_exponent) & first_fraction_zero;
  assign second_infinite      = (&second_exponent) & second_fraction_zero;

  assign special  = first_nan | second_nan | first_infinite | second_infinite;
  assign invalid  = first_nan | second_nan | (first_infinite & second_infinite & (first_sign ^ second_sign));
  assign subtract = first_sign ^ second_sign;

  // Exponent order, both distances in parallel
  logic [EXPONENT_WIDTH-1:0] first_effective;
  logic [EXPONENT_WIDTH-1:0] second_effective;
  logic [EXPONENT_WIDTH:0]   first_distance;
  logic [EXPONENT_WIDTH:0]   second_distance;
  logic [EXPONENT_WIDTH+1:0] first_difference;
  logic [EXPONENT_WIDTH+1:0] second_difference;
  logic                      first_larger;
  logic [EXPONENT_WIDTH-1:0] exponent_distance;

  assign first_effective  = {first_exponent[EXPONENT_WIDTH-1:1], first_exponent[0] | (first_exponent == '0)};
  assign second_effective = {second_exponent[EXPONENT_WIDTH-1:1], second_exponent[0] | (second_exponent == '0)};

  cre_fp_compound_add #(
    .WIDTH (EXPONENT_WIDTH + 1)
  ) u_first_distance (
    .first        ({1'b0, first_effective}),
    .second       (~{1'b0, second_effective}),
    .sum          (),
    .sum_plus_one (first_difference)
  );

  cre_fp_compound_add #(
    .WIDTH (EXPONENT_WIDTH + 1)
  ) u_second_distance (
    .first        ({1'b0, second_effective}),
    .second       (~{1'b0, first_effective}),
    .sum          (),
    .sum_plus_one (second_difference)
  );

  assign first_distance    = first_difference[EXPONENT_WIDTH:0];
  assign second_distance   = second_difference[EXPONENT_WIDTH:0];
  assign first_larger      = ~first_distance[EXPONENT_WIDTH];
  assign exponent_distance = first_larger ? first_distance[EXPONENT_WIDTH-1:0] : second_distance[EXPONENT_WIDTH-1:0];

  assign larger    = first_larger ? first : second;
  assign smaller   = first_larger ? second : first;
  assign near_path = subtract & (exponent_distance[EXPONENT_WIDTH-1:1] == '0);
  assign bypass    = exponent_distance >= EXPONENT_WIDTH'(PRECISION + 2);
  assign distance  = exponent_distance[SHIFT_WIDTH-1:0];

  // Trailing zeros of the smaller mantissa. A zero mantissa counts one more
  // than its width, above every aligned distance.
  logic [PRECISION:0]     first_reversed;
  logic [PRECISION:0]     second_reversed;
  logic [SHIFT_WIDTH-1:0] first_trailing;
  logic [SHIFT_WIDTH-1:0] second_trailing;

  assign first_reversed[0]  = 1'b0;
  assign second_reversed[0] = 1'b0;
  assign first_reversed[1]  = first_exponent != '0;
  assign second_reversed[1] = second_exponent != '0;

  for (genvar bit_index = 2; bit_index <= PRECISION; bit_index++) begin : g_reverse
    assign first_reversed[bit_index]  = first[FRACTION_WIDTH+1-bit_index];
    assign second_reversed[bit_index] = second[FRACTION_WIDTH+1-bit_index];
  end

  cre_fp_lzc #(
    .WIDTH (PRECISION + 1)
  ) u_first_trailing (
    .data  (first_reversed),
    .count (first_trailing)
  );

  cre_fp_lzc #(
    .WIDTH (PRECISION + 1)
  ) u_second_trailing (
    .data  (second_reversed),
    .count (second_trailing)
  );

  assign trailing = first_larger ? second_trailing : first_trailing;

endmodule
