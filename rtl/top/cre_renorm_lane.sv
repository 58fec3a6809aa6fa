// -----------------------------------------------------------------------------
// cre_renorm_lane.sv  Drain renormalization of one accumulator pair
// -----------------------------------------------------------------------------
module cre_renorm_lane #(
  parameter  bit CLOCK_GATES  = 1'b0,
  parameter  bit ORDER_STAGE  = 1'b0,
  parameter  bit ALIGN_STAGE  = 1'b1,
  parameter  bit ADD_STAGE    = 1'b0,
  parameter  bit ROUND_STAGE  = 1'b0,
  parameter  bit OUTPUT_STAGE = 1'b0,
  localparam int SUM_LATENCY  = int'(ORDER_STAGE) + int'(ALIGN_STAGE) + int'(ADD_STAGE) + int'(ROUND_STAGE) + int'(OUTPUT_STAGE)
) (
  input  logic        clk,
  input  logic        enable,
  input  logic        test_enable,
  input  logic        format,
  input  logic [63:0] in_high,
  input  logic [63:0] in_low,
  output logic [63:0] out_high,
  output logic [63:0] out_low
);

  // Clock groups
  localparam int GROUPS = 4;

  logic [GROUPS-1:0] group_clk;
  logic              double_clk;
  logic [1:0]        single_clk;
  logic              output_clk;

  // One gate for each two-sum and one for the delay and output registers keeps
  // every gate's load under about 1,300 flops, which the clock tree can
  // balance. Without gates the lane runs on clk, and enable is unused.
  if (CLOCK_GATES) begin : g_gate
    cre_clock_gate u_lane_gate [GROUPS-1:0] (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );
  end else begin : g_gate
    assign group_clk = {GROUPS{clk}};
  end

  assign {output_clk, single_clk, double_clk} = group_clk;

  // FP64 lane
  logic [63:0] double_sum;
  logic [63:0] double_error;

  cre_two_sum #(
    .EXPONENT_WIDTH (11),
    .FRACTION_WIDTH (52),
    .ORDER_STAGE    (ORDER_STAGE),
    .ALIGN_STAGE    (ALIGN_STAGE),
    .ADD_STAGE      (ADD_STAGE),
    .ROUND_STAGE    (ROUND_STAGE),
    .OUTPUT_STAGE   (OUTPUT_STAGE)
  ) u_double (
    .clk        (double_clk),
    .first      (in_high),
    .second     (in_low),
    .sum        (double_sum),
    .error      (double_error),
    .sum_finite ()
  );

  // FP32 lanes
  logic [1:0][31:0] single_sum;
  logic [1:0][31:0] single_error;

  for (genvar lane = 0; lane < 2; lane++) begin : g_single
    cre_two_sum #(
      .EXPONENT_WIDTH (8),
      .FRACTION_WIDTH (23),
      .ORDER_STAGE    (ORDER_STAGE),
      .ALIGN_STAGE    (ALIGN_STAGE),
      .ADD_STAGE      (ADD_STAGE),
      .ROUND_STAGE    (ROUND_STAGE),
      .OUTPUT_STAGE   (OUTPUT_STAGE)
    ) u_single (
      .clk        (single_clk[lane]),
      .first      (in_high[32*lane+:32]),
      .second     (in_low[32*lane+:32]),
      .sum        (single_sum[lane]),
      .error      (single_error[lane]),
      .sum_finite ()
    );
  end

  // Non-finite high words pass unchanged with a +0 low word. The pass flags
  // are decided at the input, so the output multiplexers select from flops.
  logic [1:0]  half_pass;
  logic [1:0]  half_pass_q;
  logic        format_q;
  logic [63:0] high_q;

  assign half_pass[0] = format ? (in_high[62:52] == '1) : (in_high[30:23] == '1);
  assign half_pass[1] = format ? (in_high[62:52] == '1) : (in_high[62:55] == '1);

  cre_fp_delay #(
    .WIDTH (67),
    .DEPTH (SUM_LATENCY)
  ) u_high_delay (
    .clk     (output_clk),
    .data    ({format, half_pass, in_high}),
    .delayed ({format_q, half_pass_q, high_q})
  );

  // Output register
  logic [1:0][31:0] sum_half;
  logic [1:0][31:0] error_half;

  assign sum_half   = format_q ? double_sum : single_sum;
  assign error_half = format_q ? double_error : single_error;

  always_ff @(posedge output_clk) begin
    for (int half = 0; half < 2; half++) begin
      out_high[32*half+:32] <= half_pass_q[half] ? high_q[32*half+:32] : sum_half[half];
      out_low[32*half+:32]  <= half_pass_q[half] ? '0 : error_half[half];
    end
  end

endmodule
