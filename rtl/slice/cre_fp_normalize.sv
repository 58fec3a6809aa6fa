// -----------------------------------------------------------------------------
// cre_fp_normalize.sv  Two-sum near normalization, error packing, selection
// -----------------------------------------------------------------------------
module cre_fp_normalize #(
  parameter  int EXPONENT_WIDTH = 11,
  parameter  int FRACTION_WIDTH = 52,
  parameter  bit ERROR_OUTPUT   = 1'b1,
  localparam int WORD           = EXPONENT_WIDTH + FRACTION_WIDTH + 1,
  localparam int PRECISION      = FRACTION_WIDTH + 1,
  localparam int GUARD          = FRACTION_WIDTH + 2,
  localparam int NEAR_COUNT     = $clog2(PRECISION + 2),
  localparam int LOW_COUNT      = $clog2(GUARD),
  localparam int SCALE_WIDTH    = EXPONENT_WIDTH + 2,
  localparam int DENORMAL_SHIFT = $clog2(GUARD + 1 + FRACTION_WIDTH)
) (
  input  logic [WORD-1:0]           larger,
  input  logic [WORD-1:0]           smaller,
  input  logic                      near_path,
  input  logic                      bypass,
  input  logic                      special,
  input  logic                      invalid,
  input  logic [WORD-1:0]           far_sum,
  input  logic                      far_overflow,
  input  logic [GUARD:0]            far_error,
  input  logic [LOW_COUNT-1:0]      far_error_zeros,
  input  logic                      far_error_sign,
  input  logic [PRECISION:0]        near_difference,
  input  logic                      near_sign,
  input  logic [NEAR_COUNT-1:0]     near_shift,
  input  logic [SCALE_WIDTH-1:0]    error_base,
  input  logic [SCALE_WIDTH-1:0]    error_low_base,
  input  logic [DENORMAL_SHIFT-1:0] denormal_shift,
  output logic [WORD-1:0]           sum,
  output logic [WORD-1:0]           error
);

  localparam int EXTENDED_WIDTH = GUARD + 1 + FRACTION_WIDTH;

  logic [EXPONENT_WIDTH-1:0] larger_exponent;
  logic [EXPONENT_WIDTH-1:0] larger_effective;

  assign larger_exponent  = larger[WORD-2:FRACTION_WIDTH];
  assign larger_effective = {larger_exponent[EXPONENT_WIDTH-1:1], larger_exponent[0] | (larger_exponent == '0)};

  // Near path, no shift: the only case that rounds, on a tie
  logic               near_top;
  logic               near_round_up;
  logic [PRECISION:0] near_increment;
  logic [WORD-1:0]    near_top_sum;

  assign near_top      = near_difference[PRECISION];
  assign near_round_up = near_difference[0] & near_difference[1];

  cre_fp_increment #(
    .WIDTH (PRECISION)
  ) u_increment (
    .data     (near_difference[PRECISION:1]),
    .carry_in (near_round_up),
    .result   (near_increment)
  );

  assign near_top_sum = {near_sign, larger_effective, near_increment[FRACTION_WIDTH-1:0]};

  // Near path with cancellation: exact after the shift
  logic [PRECISION:0]        near_shifted;
  logic [EXPONENT_WIDTH:0]   near_exponent;
  logic                      near_zero;
  logic [WORD-1:0]           near_shifted_sum;

  assign near_shifted = near_difference << near_shift;

  cre_fp_compound_add #(
    .WIDTH (EXPONENT_WIDTH)
  ) u_near_exponent (
    .first        (larger_effective),
    .second       (~EXPONENT_WIDTH'(near_shift)),
    .sum          (),
    .sum_plus_one (near_exponent)
  );

  assign near_zero = near_difference == '0;

  always_comb begin
    if (near_shifted[PRECISION]) begin
      near_shifted_sum = {near_sign, near_exponent[EXPONENT_WIDTH-1:0], near_shifted[FRACTION_WIDTH:1]};
    end else begin
      near_shifted_sum = {near_sign & ~near_zero, {EXPONENT_WIDTH{1'b0}}, near_shifted[FRACTION_WIDTH:1]};
    end
  end

  // Error words. A step whose error is not used builds none of them, since
  // the kept adder levels would otherwise survive synthesis.
  logic [WORD-1:0] near_error;
  logic [WORD-1:0] far_error_word;

  if (ERROR_OUTPUT) begin : g_error

    // Near path error: half a unit in the last place of the larger operand
    logic [EXPONENT_WIDTH:0]   half_exponent;
    logic [FRACTION_WIDTH+1:0] half_unit;
    logic [WORD-2:0]           near_half;

    cre_fp_compound_add #(
      .WIDTH (EXPONENT_WIDTH)
    ) u_half_exponent (
      .first        (larger_effective),
      .second       (~EXPONENT_WIDTH'(PRECISION)),
      .sum          (),
      .sum_plus_one (half_exponent)
    );

    assign half_unit = (FRACTION_WIDTH + 2)'(1) << larger_effective;
    assign near_half = (larger_effective > EXPONENT_WIDTH'(PRECISION)) ? {half_exponent[EXPONENT_WIDTH-1:0], {FRACTION_WIDTH{1'b0}}} : {{EXPONENT_WIDTH{1'b0}}, half_unit[FRACTION_WIDTH+1:2]};

    assign near_error = (near_top & near_difference[0]) ? {near_sign ^ near_round_up, near_half} : '0;

    // Far error, normal: the top two bits lead without a shift, else the low
    // part is shifted to its leading one
    logic [GUARD-2:0]          error_low_shifted;
    logic [SCALE_WIDTH:0]      low_exponent;
    logic [SCALE_WIDTH:0]      top_exponent;
    logic [FRACTION_WIDTH-1:0] error_fraction;
    logic [SCALE_WIDTH-1:0]    error_exponent;

    assign error_low_shifted = far_error[GUARD-2:0] << far_error_zeros;

    cre_fp_compound_add #(
      .WIDTH (SCALE_WIDTH)
    ) u_low_exponent (
      .first        (error_low_base),
      .second       (~SCALE_WIDTH'(far_error_zeros)),
      .sum          (),
      .sum_plus_one (low_exponent)
    );

    // One less is the inverse of the inverse plus one
    logic [SCALE_WIDTH:0] inverse_plus;

    cre_fp_increment #(
      .WIDTH (SCALE_WIDTH)
    ) u_top_exponent (
      .data     (~error_base),
      .carry_in (1'b1),
      .result   (inverse_plus)
    );

    assign top_exponent = ~inverse_plus;

    always_comb begin
      if (far_error[GUARD]) begin
        error_fraction = far_error[GUARD-1:2];
        error_exponent = error_base;
      end else if (far_error[GUARD-1]) begin
        error_fraction = far_error[GUARD-2:1];
        error_exponent = top_exponent[SCALE_WIDTH-1:0];
      end else begin
        error_fraction = error_low_shifted[GUARD-3:0];
        error_exponent = low_exponent[SCALE_WIDTH-1:0];
      end
    end

    // Far error, subnormal: the magnitude scaled to units of the smallest subnormal
    logic [EXTENDED_WIDTH-1:0] error_extended;
    logic [EXTENDED_WIDTH-1:0] error_denormal;
    logic                      error_subnormal;

    assign error_extended  = {far_error, {FRACTION_WIDTH{1'b0}}};
    assign error_denormal  = error_extended >> denormal_shift;
    assign error_subnormal = $signed(error_exponent) < $signed(SCALE_WIDTH'(1));

    always_comb begin
      if (far_error == '0 || far_overflow) begin
        far_error_word = '0;
      end else if (error_subnormal) begin
        far_error_word = {far_error_sign, {EXPONENT_WIDTH{1'b0}}, error_denormal[FRACTION_WIDTH-1:0]};
      end else begin
        far_error_word = {far_error_sign, error_exponent[EXPONENT_WIDTH-1:0], error_fraction};
      end
    end

  end else begin : g_no_error
    assign near_error     = '0;
    assign far_error_word = '0;
  end

  // Result selection
  logic smaller_zero;

  assign smaller_zero = smaller[WORD-2:0] == '0;

  always_comb begin
    if (special) begin
      sum   = invalid ? {1'b0, {EXPONENT_WIDTH{1'b1}}, 1'b1, {(FRACTION_WIDTH - 1){1'b0}}} : larger;
      error = '0;
    end else if (near_path) begin
      sum   = near_top ? near_top_sum : near_shifted_sum;
      error = near_error;
    end else if (bypass) begin
      sum   = larger;
      error = smaller_zero ? '0 : smaller;
    end else begin
      sum   = far_sum;
      error = far_error_word;
    end
  end

endmodule
