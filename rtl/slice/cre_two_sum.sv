// -----------------------------------------------------------------------------
// cre_two_sum.sv  Rounded sum and exact error, configurable stages
// -----------------------------------------------------------------------------
module cre_two_sum #(
  parameter  int EXPONENT_WIDTH = 11,
  parameter  int FRACTION_WIDTH = 52,
  parameter  bit ORDER_STAGE    = 1'b0,
  parameter  bit ALIGN_STAGE    = 1'b1,
  parameter  bit ADD_STAGE      = 1'b0,
  parameter  bit ROUND_STAGE    = 1'b1,
  parameter  bit OUTPUT_STAGE   = 1'b1,
  parameter  bit ERROR_OUTPUT   = 1'b1,
  localparam int WORD           = EXPONENT_WIDTH + FRACTION_WIDTH + 1
) (
  input  logic            clk,
  input  logic [WORD-1:0] first,
  input  logic [WORD-1:0] second,
  output logic [WORD-1:0] sum,
  output logic [WORD-1:0] error,
  output logic            sum_finite
);

  localparam int PRECISION      = FRACTION_WIDTH + 1;
  localparam int GUARD          = FRACTION_WIDTH + 2;
  localparam int SHIFT_WIDTH    = $clog2(PRECISION + 2);
  localparam int NEAR_COUNT     = $clog2(PRECISION + 2);
  localparam int LOW_COUNT      = $clog2(GUARD);
  localparam int SCALE_WIDTH    = EXPONENT_WIDTH + 2;
  localparam int DENORMAL_SHIFT = $clog2(GUARD + 1 + FRACTION_WIDTH);

  // Operand words and path flags, carried to the end
  typedef struct packed {
    logic [WORD-1:0] larger;
    logic [WORD-1:0] smaller;
    logic            subtract;
    logic            near_path;
    logic            bypass;
    logic            special;
    logic            invalid;
  } operands_t;

  typedef struct packed {
    operands_t            operands;
    logic [SHIFT_WIDTH-1:0] distance;
  } ordered_t;

  typedef struct packed {
    operands_t          operands;
    logic [PRECISION:0] far_addend;
    logic [GUARD-1:0]   far_low;
    logic               low_zero;
    logic               low_sticky_middle;
    logic               low_sticky_lost;
    logic [PRECISION:0] near_difference;
    logic               near_sign;
  } aligned_t;

  typedef struct packed {
    operands_t                 operands;
    logic [PRECISION:0]        high;
    logic [PRECISION:0]        high_next;
    logic [GUARD-1:0]          far_low;
    logic [GUARD-1:0]          low_negated;
    logic                      low_zero;
    logic                      low_sticky_middle;
    logic                      low_sticky_lost;
    logic [LOW_COUNT-1:0]      plain_zeros;
    logic [LOW_COUNT-1:0]      negated_zeros;
    logic [PRECISION:0]        near_difference;
    logic                      near_sign;
    logic [NEAR_COUNT-1:0]     near_shift;
    logic [SCALE_WIDTH-1:0]    error_base;
    logic [SCALE_WIDTH-1:0]    error_low_base;
    logic [DENORMAL_SHIFT-1:0] denormal_shift;
  } added_t;

  typedef struct packed {
    operands_t                 operands;
    logic [WORD-1:0]           far_sum;
    logic                      far_overflow;
    logic [GUARD:0]            far_error;
    logic [LOW_COUNT-1:0]      far_error_zeros;
    logic                      far_error_sign;
    logic [PRECISION:0]        near_difference;
    logic                      near_sign;
    logic [NEAR_COUNT-1:0]     near_shift;
    logic [SCALE_WIDTH-1:0]    error_base;
    logic [SCALE_WIDTH-1:0]    error_low_base;
    logic [DENORMAL_SHIFT-1:0] denormal_shift;
  } rounded_t;

  // ---------------------------------------------------------------------------
  // Exponent order
  // ---------------------------------------------------------------------------
  ordered_t ordered;
  ordered_t ordered_q;

  cre_fp_order #(
    .EXPONENT_WIDTH (EXPONENT_WIDTH),
    .FRACTION_WIDTH (FRACTION_WIDTH)
  ) u_order (
    .first     (first),
    .second    (second),
    .larger    (ordered.operands.larger),
    .smaller   (ordered.operands.smaller),
    .subtract  (ordered.operands.subtract),
    .near_path (ordered.operands.near_path),
    .bypass    (ordered.operands.bypass),
    .special   (ordered.operands.special),
    .invalid   (ordered.operands.invalid),
    .distance  (ordered.distance)
  );

  if (ORDER_STAGE) begin : g_order_stage
    always_ff @(posedge clk) begin
      ordered_q <= ordered;
    end
  end else begin : g_order_through
    assign ordered_q = ordered;
  end

  // ---------------------------------------------------------------------------
  // Alignment
  // ---------------------------------------------------------------------------
  aligned_t aligned;
  aligned_t aligned_q;

  assign aligned.operands = ordered_q.operands;

  cre_fp_align #(
    .EXPONENT_WIDTH (EXPONENT_WIDTH),
    .FRACTION_WIDTH (FRACTION_WIDTH)
  ) u_align (
    .larger            (ordered_q.operands.larger),
    .smaller           (ordered_q.operands.smaller),
    .subtract          (ordered_q.operands.subtract),
    .distance          (ordered_q.distance),
    .far_addend        (aligned.far_addend),
    .far_low           (aligned.far_low),
    .low_zero          (aligned.low_zero),
    .low_sticky_middle (aligned.low_sticky_middle),
    .low_sticky_lost   (aligned.low_sticky_lost),
    .near_difference   (aligned.near_difference),
    .near_sign         (aligned.near_sign)
  );

  if (ALIGN_STAGE) begin : g_align_stage
    always_ff @(posedge clk) begin
      aligned_q <= aligned;
    end
  end else begin : g_align_through
    assign aligned_q = aligned;
  end

  // ---------------------------------------------------------------------------
  // Compound add and counts
  // ---------------------------------------------------------------------------
  added_t added;
  added_t added_q;

  assign added.operands          = aligned_q.operands;
  assign added.far_low           = aligned_q.far_low;
  assign added.low_zero          = aligned_q.low_zero;
  assign added.low_sticky_middle = aligned_q.low_sticky_middle;
  assign added.low_sticky_lost   = aligned_q.low_sticky_lost;
  assign added.near_difference   = aligned_q.near_difference;
  assign added.near_sign         = aligned_q.near_sign;

  cre_fp_add #(
    .EXPONENT_WIDTH (EXPONENT_WIDTH),
    .FRACTION_WIDTH (FRACTION_WIDTH)
  ) u_add (
    .larger          (aligned_q.operands.larger),
    .subtract        (aligned_q.operands.subtract),
    .far_addend      (aligned_q.far_addend),
    .far_low         (aligned_q.far_low),
    .low_zero        (aligned_q.low_zero),
    .near_difference (aligned_q.near_difference),
    .high            (added.high),
    .high_next       (added.high_next),
    .low_negated     (added.low_negated),
    .plain_zeros     (added.plain_zeros),
    .negated_zeros   (added.negated_zeros),
    .near_shift      (added.near_shift),
    .error_base      (added.error_base),
    .error_low_base  (added.error_low_base),
    .denormal_shift  (added.denormal_shift)
  );

  if (ADD_STAGE) begin : g_add_stage
    always_ff @(posedge clk) begin
      added_q <= added;
    end
  end else begin : g_add_through
    assign added_q = added;
  end

  // ---------------------------------------------------------------------------
  // Rounding
  // ---------------------------------------------------------------------------
  rounded_t rounded;
  rounded_t rounded_q;

  assign rounded.operands        = added_q.operands;
  assign rounded.near_difference = added_q.near_difference;
  assign rounded.near_sign       = added_q.near_sign;
  assign rounded.near_shift      = added_q.near_shift;
  assign rounded.error_base      = added_q.error_base;
  assign rounded.error_low_base  = added_q.error_low_base;
  assign rounded.denormal_shift  = added_q.denormal_shift;

  cre_fp_round #(
    .EXPONENT_WIDTH (EXPONENT_WIDTH),
    .FRACTION_WIDTH (FRACTION_WIDTH)
  ) u_round (
    .larger            (added_q.operands.larger),
    .subtract          (added_q.operands.subtract),
    .high              (added_q.high),
    .high_next         (added_q.high_next),
    .far_low           (added_q.far_low),
    .low_negated       (added_q.low_negated),
    .low_zero          (added_q.low_zero),
    .low_sticky_middle (added_q.low_sticky_middle),
    .low_sticky_lost   (added_q.low_sticky_lost),
    .plain_zeros       (added_q.plain_zeros),
    .negated_zeros     (added_q.negated_zeros),
    .far_sum           (rounded.far_sum),
    .far_overflow      (rounded.far_overflow),
    .far_error         (rounded.far_error),
    .far_error_zeros   (rounded.far_error_zeros),
    .far_error_sign    (rounded.far_error_sign)
  );

  if (ROUND_STAGE) begin : g_round_stage
    always_ff @(posedge clk) begin
      rounded_q <= rounded;
    end
  end else begin : g_round_through
    assign rounded_q = rounded;
  end

  // The sum is not finite for an infinite or NaN operand or a far path overflow.
  // This flag is ready one block ahead of the sum itself.
  logic sum_finite_d;

  assign sum_finite_d = ~rounded_q.operands.special & ~(rounded_q.far_overflow & ~rounded_q.operands.near_path & ~rounded_q.operands.bypass);

  // ---------------------------------------------------------------------------
  // Normalization and selection
  // ---------------------------------------------------------------------------
  logic [WORD-1:0] sum_d;
  logic [WORD-1:0] error_d;

  cre_fp_normalize #(
    .EXPONENT_WIDTH (EXPONENT_WIDTH),
    .FRACTION_WIDTH (FRACTION_WIDTH),
    .ERROR_OUTPUT   (ERROR_OUTPUT)
  ) u_normalize (
    .larger          (rounded_q.operands.larger),
    .smaller         (rounded_q.operands.smaller),
    .near_path       (rounded_q.operands.near_path),
    .bypass          (rounded_q.operands.bypass),
    .special         (rounded_q.operands.special),
    .invalid         (rounded_q.operands.invalid),
    .far_sum         (rounded_q.far_sum),
    .far_overflow    (rounded_q.far_overflow),
    .far_error       (rounded_q.far_error),
    .far_error_zeros (rounded_q.far_error_zeros),
    .far_error_sign  (rounded_q.far_error_sign),
    .near_difference (rounded_q.near_difference),
    .near_sign       (rounded_q.near_sign),
    .near_shift      (rounded_q.near_shift),
    .error_base      (rounded_q.error_base),
    .error_low_base  (rounded_q.error_low_base),
    .denormal_shift  (rounded_q.denormal_shift),
    .sum             (sum_d),
    .error           (error_d)
  );

  if (OUTPUT_STAGE) begin : g_output_stage
    always_ff @(posedge clk) begin
      sum        <= sum_d;
      error      <= error_d;
      sum_finite <= sum_finite_d;
    end
  end else begin : g_output_through
    assign sum        = sum_d;
    assign error      = error_d;
    assign sum_finite = sum_finite_d;
  end

endmodule
