// -----------------------------------------------------------------------------
// cre_renorm_lane.sv  Drain renormalization of one accumulator pair
// -----------------------------------------------------------------------------
module cre_renorm_lane (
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
    .ORDER_STAGE    (1'b0),
    .ALIGN_STAGE    (1'b1),
    .ADD_STAGE      (1'b0),
    .ROUND_STAGE    (1'b0),
    .OUTPUT_STAGE   (1'b0)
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
      .ORDER_STAGE    (1'b0),
      .ALIGN_STAGE    (1'b1),
      .ADD_STAGE      (1'b0),
      .ROUND_STAGE    (1'b0),
      .OUTPUT_STAGE   (1'b0)
    ) u_single (
      .clk        (clk),
      .first      (in_high[32*lane+:32]),
      .second     (in_low[32*lane+:32]),
      .sum        (single_sum[lane]),
      .error      (single_error[lane]),
      .sum_finite ()
    );
  end

  // Non-finite high words pass unchanged with a +0 low word
  logic        format_q;
  logic [63:0] high_q;
  logic        double_pass;
  logic [1:0]  single_pass;

  always_ff @(posedge clk) begin
    format_q <= format;
    high_q   <= in_high;
  end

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
