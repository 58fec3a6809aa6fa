// -----------------------------------------------------------------------------
// cre_fp_round.sv  Two-sum far rounding and error selection
// -----------------------------------------------------------------------------
module cre_fp_round #(
  parameter  int EXPONENT_WIDTH = 11,
  parameter  int FRACTION_WIDTH = 52,
  localparam int WORD           = EXPONENT_WIDTH + FRACTION_WIDTH + 1,
  localparam int PRECISION      = FRACTION_WIDTH + 1,
  localparam int GUARD          = FRACTION_WIDTH + 2,
  localparam int LOW_COUNT      = $clog2(GUARD)
) (
  input  logic [WORD-1:0]      larger,
  input  logic                 subtract,
  input  logic [PRECISION:0]   high,
  input  logic [PRECISION:0]   high_next,
  input  logic [GUARD-1:0]     far_low,
  input  logic [GUARD-1:0]     low_negated,
  input  logic                 low_zero,
  input  logic                 low_sticky_middle,
  input  logic                 low_sticky_lost,
  input  logic [LOW_COUNT-1:0] plain_zeros,
  input  logic [LOW_COUNT-1:0] negated_zeros,
  output logic [WORD-1:0]      far_sum,
  output logic                 far_overflow,
  output logic [GUARD:0]       far_error,
  output logic [LOW_COUNT-1:0] far_error_zeros,
  output logic                 far_error_sign
);

  // Larger operand fields
  logic                      larger_sign;
  logic [EXPONENT_WIDTH-1:0] larger_exponent;
  logic [EXPONENT_WIDTH-1:0] larger_effective;

  assign larger_sign      = larger[WORD-1];
  assign larger_exponent  = larger[WORD-2:FRACTION_WIDTH];
  assign larger_effective = {larger_exponent[EXPONENT_WIDTH-1:1], larger_exponent[0] | (larger_exponent == '0)};

  // Top discarded bits, negated when subtracting
  logic low_top;
  logic low_next;

  assign low_top  = far_low[GUARD-1] ^ (subtract & low_sticky_middle);
  assign low_next = far_low[GUARD-2] ^ (subtract & low_sticky_lost);

  // Rounding position: one up on carry, one down on a lost leading bit
  logic carry_case;
  logic middle_case;
  logic lost_case;
  logic round_carry;
  logic round_middle;
  logic round_lost;
  logic round_up;

  assign carry_case   = high[PRECISION];
  assign middle_case  = ~high[PRECISION] & high[PRECISION-1];
  assign lost_case    = subtract & ~high[PRECISION-1];
  assign round_carry  = high[0] & (~low_zero | high[1]);
  assign round_middle = low_top & (low_sticky_middle | high[0]);
  assign round_lost   = low_next & (low_sticky_lost | low_top);
  assign round_up     = (carry_case & round_carry) | (middle_case & round_middle) | (lost_case & round_lost);

  // Rounded mantissa
  logic [PRECISION-1:0] mantissa;
  logic                 exponent_up;
  logic                 exponent_field;

  always_comb begin
    exponent_up    = 1'b0;
    exponent_field = 1'b1;
    if (carry_case) begin
      mantissa    = round_carry ? high_next[PRECISION:1] : high[PRECISION:1];
      exponent_up = 1'b1;
    end else if (middle_case) begin
      mantissa    = round_middle ? high_next[PRECISION-1:0] : high[PRECISION-1:0];
      exponent_up = round_middle & high_next[PRECISION];
    end else if (lost_case) begin
      if (low_top & round_lost) begin
        mantissa    = {high_next[PRECISION-2:0], 1'b0};
        exponent_up = high_next[PRECISION-1];
      end else begin
        mantissa = {high[PRECISION-2:0], low_top | round_lost};
      end
    end else begin
      mantissa       = high[PRECISION-1:0];
      exponent_field = 1'b0;
    end
  end

  // Exponent: a round carry leaves the mantissa zero with the exponent one up
  logic [EXPONENT_WIDTH:0]   exponent_plus;
  logic [EXPONENT_WIDTH:0]   exponent_minus;
  logic                      exponent_top;
  logic [EXPONENT_WIDTH-1:0] exponent;

  cre_fp_increment #(
    .WIDTH (EXPONENT_WIDTH)
  ) u_exponent_plus (
    .data     (larger_effective),
    .carry_in (1'b1),
    .result   (exponent_plus)
  );

  // One less is the inverse of the inverse plus one
  logic [EXPONENT_WIDTH:0] inverse_plus;

  cre_fp_increment #(
    .WIDTH (EXPONENT_WIDTH)
  ) u_exponent_minus (
    .data     (~larger_effective),
    .carry_in (1'b1),
    .result   (inverse_plus)
  );

  assign exponent_minus = ~inverse_plus;

  assign exponent_top = larger_effective == EXPONENT_WIDTH'((1 << EXPONENT_WIDTH) - 2);

  always_comb begin
    if (lost_case) begin
      exponent = exponent_up ? larger_effective : exponent_minus[EXPONENT_WIDTH-1:0];
    end else begin
      exponent = exponent_up ? exponent_plus[EXPONENT_WIDTH-1:0] : larger_effective;
    end
  end

  assign far_overflow = exponent_up & ~lost_case & exponent_top;

  always_comb begin
    if (far_overflow) begin
      far_sum = {larger_sign, {EXPONENT_WIDTH{1'b1}}, {FRACTION_WIDTH{1'b0}}};
    end else if (exponent_field) begin
      far_sum = {larger_sign, exponent, mantissa[FRACTION_WIDTH-1:0]};
    end else begin
      far_sum = {larger_sign, {EXPONENT_WIDTH{1'b0}}, mantissa[FRACTION_WIDTH-1:0]};
    end
  end

  // Error magnitude: the discarded bits or their negation, with the top bits
  // that the rounding position leaves to it
  logic             pick_negated;
  logic [GUARD-1:0] error_low;
  logic             error_top;
  logic             error_next;

  assign pick_negated    = round_up ^ subtract;
  assign error_low       = pick_negated ? low_negated : far_low;
  assign error_top       = carry_case & (round_up ? low_zero : high[0]);
  assign error_next      = ~lost_case & error_low[GUARD-1];
  assign far_error       = {error_top, error_next, error_low[GUARD-2:0]};
  assign far_error_zeros = pick_negated ? negated_zeros : plain_zeros;
  assign far_error_sign  = larger_sign ^ round_up;

endmodule
