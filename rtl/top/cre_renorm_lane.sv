// -----------------------------------------------------------------------------
// cre_renorm_lane.sv  Drain renormalization of one accumulator pair
// -----------------------------------------------------------------------------
module cre_renorm_lane #(
  parameter  bit ORDER_STAGE  = 1'b0,
  parameter  bit ALIGN_STAGE  = 1'b1,
  parameter  bit ADD_STAGE    = 1'b0,
  parameter  bit ROUND_STAGE  = 1'b0,
  parameter  bit OUTPUT_STAGE = 1'b0,
  localparam int SUM_LATENCY  = int'(ORDER_STAGE) + int'(ALIGN_STAGE) + int'(ADD_STAGE) + int'(ROUND_STAGE) + int'(OUTPUT_STAGE)
) (
  input  logic        clk,
  input  logic        format,
  input  logic [63:0] in_high,
  input  logic [63:0] in_low,
  output logic [63:0] out_high,
  output logic [63:0] out_low
);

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
    .clk        (clk),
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
      .clk        (clk),
      .first      (in_high[32*lane+:32]),
      .second     (in_low[32*lane+:32]),
      .sum        (single_sum[lane]),
      .error      (single_error[lane]),
      .sum_finite ()
    );
  end

  // Format and high word, delayed alongside the two-sums
  logic        format_q;
  logic [63:0] high_q;

  cre_fp_delay #(
    .WIDTH (65),
    .DEPTH (SUM_LATENCY)
  ) u_high_delay (
    .clk     (clk),
    .data    ({format, in_high}),
    .delayed ({format_q, high_q})
  );

  // Non-finite high words pass unchanged with a +0 low word
  logic       double_pass;
  logic [1:0] single_pass;

  assign double_pass    = high_q[62:52] == '1;
  assign single_pass[0] = high_q[30:23] == '1;
  assign single_pass[1] = high_q[62:55] == '1;

  // Output register
  always_ff @(posedge clk) begin
    if (format_q) begin
      out_high <= double_pass ? high_q : double_sum;
      out_low  <= double_pass ? '0 : double_error;
    end else begin
      out_high[31:0]  <= single_pass[0] ? high_q[31:0] : single_sum[0];
      out_low[31:0]   <= single_pass[0] ? '0 : single_error[0];
      out_high[63:32] <= single_pass[1] ? high_q[63:32] : single_sum[1];
      out_low[63:32]  <= single_pass[1] ? '0 : single_error[1];
    end
  end

endmodule
