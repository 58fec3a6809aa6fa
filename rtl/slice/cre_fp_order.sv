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
  output logic [SHIFT_WIDTH-1:0] distance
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

  // Exponent order. One compound add gives both distances, since the sum
  // without carry in is the inverse of the reversed difference.
  logic [EXPONENT_WIDTH-1:0] first_effective;
  logic [EXPONENT_WIDTH-1:0] second_effective;
  logic [EXPONENT_WIDTH+1:0] difference;
  logic [EXPONENT_WIDTH+1:0] difference_minus_one;
  logic [EXPONENT_WIDTH:0]   first_distance;
  logic [EXPONENT_WIDTH:0]   second_distance;
  logic                      first_larger;
  logic [EXPONENT_WIDTH-1:0] exponent_distance;

  assign first_effective  = {first_exponent[EXPONENT_WIDTH-1:1], first_exponent[0] | (first_exponent == '0)};
  assign second_effective = {second_exponent[EXPONENT_WIDTH-1:1], second_exponent[0] | (second_exponent == '0)};

  cre_fp_compound_add #(
    .WIDTH (EXPONENT_WIDTH + 1)
  ) u_distance (
    .first        ({1'b0, first_effective}),
    .second       (~{1'b0, second_effective}),
    .sum          (difference_minus_one),
    .sum_plus_one (difference)
  );

  assign first_distance    = difference[EXPONENT_WIDTH:0];
  assign second_distance   = ~difference_minus_one[EXPONENT_WIDTH:0];
  assign first_larger      = ~first_distance[EXPONENT_WIDTH];
  assign exponent_distance = first_larger ? first_distance[EXPONENT_WIDTH-1:0] : second_distance[EXPONENT_WIDTH-1:0];

  assign larger    = first_larger ? first : second;
  assign smaller   = first_larger ? second : first;
  assign near_path = subtract & (exponent_distance[EXPONENT_WIDTH-1:1] == '0);
  assign bypass    = exponent_distance >= EXPONENT_WIDTH'(PRECISION + 2);
  assign distance  = exponent_distance[SHIFT_WIDTH-1:0];

endmodule
