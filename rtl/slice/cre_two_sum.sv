// -----------------------------------------------------------------------------
// cre_two_sum.sv  Rounded sum and exact error, configurable stages
// -----------------------------------------------------------------------------
module cre_two_sum #(
  parameter  int EXPONENT_WIDTH = 11,
  parameter  int FRACTION_WIDTH = 52,
  parameter  bit ALIGN_STAGE    = 1'b1,
  parameter  bit ROUND_STAGE    = 1'b1,
  parameter  bit OUTPUT_STAGE   = 1'b1,
  localparam int WORD           = EXPONENT_WIDTH + FRACTION_WIDTH + 1
) (
  input  logic            clk,
  input  logic [WORD-1:0] first,
  input  logic [WORD-1:0] second,
  output logic [WORD-1:0] sum,
  output logic [WORD-1:0] error
);

  localparam int PRECISION   = FRACTION_WIDTH + 1;
  localparam int GUARD       = FRACTION_WIDTH + 2;
  localparam int NEAR_COUNT  = $clog2(PRECISION + 2);
  localparam int LOW_COUNT   = $clog2(GUARD);
  localparam int SCALE_WIDTH    = EXPONENT_WIDTH + 2;
  localparam int DENORMAL_SHIFT = $clog2(GUARD + 1 + FRACTION_WIDTH);

  typedef struct packed {
    logic [WORD-1:0]      larger;
    logic [WORD-1:0]      smaller;
    logic                 subtract;
    logic                 near;
    logic                 bypass;
    logic                 special;
    logic                 invalid;
    logic                 near_offset;
    logic [PRECISION:0]   far_addend;
    logic [GUARD-1:0]     far_low;
    logic                 low_zero;
    logic                 low_sticky_middle;
    logic                 low_sticky_lost;
  } aligned_t;

  typedef struct packed {
    logic [WORD-1:0]        larger;
    logic [WORD-1:0]        smaller;
    logic                   near;
    logic                   bypass;
    logic                   special;
    logic                   invalid;
    logic [WORD-1:0]        far_sum;
    logic                   far_overflow;
    logic [GUARD:0]         far_error;
    logic [LOW_COUNT-1:0]   far_error_zeros;
    logic                   far_error_sign;
    logic [PRECISION:0]     near_difference;
    logic                   near_sign;
    logic [NEAR_COUNT-1:0]  near_shift;
    logic [WORD-2:0]        near_half;
    logic [SCALE_WIDTH-1:0] error_base;
    logic [SCALE_WIDTH-1:0] error_low_base;
    logic [DENORMAL_SHIFT-1:0] denormal_shift;
  } rounded_t;

  // Order and align
  aligned_t aligned;
  aligned_t aligned_q;

  cre_fp_align #(
    .EXPONENT_WIDTH (EXPONENT_WIDTH),
    .FRACTION_WIDTH (FRACTION_WIDTH)
  ) u_align (
    .first           (first),
    .second          (second),
    .larger          (aligned.larger),
    .smaller         (aligned.smaller),
    .subtract        (aligned.subtract),
    .near            (aligned.near),
    .bypass          (aligned.bypass),
    .special         (aligned.special),
    .invalid         (aligned.invalid),
    .near_offset     (aligned.near_offset),
    .far_addend      (aligned.far_addend),
    .far_low           (aligned.far_low),
    .low_zero          (aligned.low_zero),
    .low_sticky_middle (aligned.low_sticky_middle),
    .low_sticky_lost   (aligned.low_sticky_lost)
  );

  if (ALIGN_STAGE) begin : g_align_stage
    always_ff @(posedge clk) begin
      aligned_q <= aligned;
    end
  end else begin : g_align_through
    assign aligned_q = aligned;
  end

  // Add and round
  rounded_t rounded;
  rounded_t rounded_q;

  assign rounded.larger          = aligned_q.larger;
  assign rounded.smaller         = aligned_q.smaller;
  assign rounded.near            = aligned_q.near;
  assign rounded.bypass          = aligned_q.bypass;
  assign rounded.special         = aligned_q.special;
  assign rounded.invalid         = aligned_q.invalid;

  cre_fp_round #(
    .EXPONENT_WIDTH (EXPONENT_WIDTH),
    .FRACTION_WIDTH (FRACTION_WIDTH)
  ) u_round (
    .larger          (aligned_q.larger),
    .smaller         (aligned_q.smaller),
    .subtract        (aligned_q.subtract),
    .near_offset     (aligned_q.near_offset),
    .far_addend      (aligned_q.far_addend),
    .far_low           (aligned_q.far_low),
    .low_zero          (aligned_q.low_zero),
    .low_sticky_middle (aligned_q.low_sticky_middle),
    .low_sticky_lost   (aligned_q.low_sticky_lost),
    .far_sum         (rounded.far_sum),
    .far_overflow    (rounded.far_overflow),
    .far_error       (rounded.far_error),
    .far_error_zeros (rounded.far_error_zeros),
    .far_error_sign  (rounded.far_error_sign),
    .near_difference (rounded.near_difference),
    .near_sign       (rounded.near_sign),
    .near_shift      (rounded.near_shift),
    .near_half       (rounded.near_half),
    .error_base      (rounded.error_base),
    .error_low_base  (rounded.error_low_base),
    .denormal_shift  (rounded.denormal_shift)
  );

  if (ROUND_STAGE) begin : g_round_stage
    always_ff @(posedge clk) begin
      rounded_q <= rounded;
    end
  end else begin : g_round_through
    assign rounded_q = rounded;
  end

  // Normalize and select
  logic [WORD-1:0] sum_d;
  logic [WORD-1:0] error_d;

  cre_fp_normalize #(
    .EXPONENT_WIDTH (EXPONENT_WIDTH),
    .FRACTION_WIDTH (FRACTION_WIDTH)
  ) u_normalize (
    .larger          (rounded_q.larger),
    .smaller         (rounded_q.smaller),
    .near            (rounded_q.near),
    .bypass          (rounded_q.bypass),
    .special         (rounded_q.special),
    .invalid         (rounded_q.invalid),
    .far_sum         (rounded_q.far_sum),
    .far_overflow    (rounded_q.far_overflow),
    .far_error       (rounded_q.far_error),
    .far_error_zeros (rounded_q.far_error_zeros),
    .far_error_sign  (rounded_q.far_error_sign),
    .near_difference (rounded_q.near_difference),
    .near_sign       (rounded_q.near_sign),
    .near_shift      (rounded_q.near_shift),
    .near_half       (rounded_q.near_half),
    .error_base      (rounded_q.error_base),
    .error_low_base  (rounded_q.error_low_base),
    .denormal_shift  (rounded_q.denormal_shift),
    .sum             (sum_d),
    .error           (error_d)
  );

  if (OUTPUT_STAGE) begin : g_output_stage
    always_ff @(posedge clk) begin
      sum   <= sum_d;
      error <= error_d;
    end
  end else begin : g_output_through
    assign sum   = sum_d;
    assign error = error_d;
  end

endmodule
