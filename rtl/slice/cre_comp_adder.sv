// -----------------------------------------------------------------------------
// cre_comp_adder.sv  Compensated adder, one FP64 or two FP32 lanes
// -----------------------------------------------------------------------------
module cre_comp_adder
  import cre_slice_pkg::ADDER_LATENCY;
(
  input  logic        clk,
  input  logic        format,
  input  logic [63:0] high,
  input  logic [63:0] low,
  input  logic [63:0] addend,
  output logic [63:0] sum_high,
  output logic [63:0] sum_low
);

  // FP64 lane
  logic [63:0] double_high;
  logic [63:0] double_low;

  cre_fp_update_lane #(
    .EXPONENT_WIDTH (11),
    .FRACTION_WIDTH (52)
  ) u_double (
    .clk      (clk),
    .high     (high),
    .low      (low),
    .addend   (addend),
    .sum_high (double_high),
    .sum_low  (double_low)
  );

  // FP32 lanes
  logic [1:0][31:0] single_high;
  logic [1:0][31:0] single_low;

  for (genvar lane = 0; lane < 2; lane++) begin : g_single
    cre_fp_update_lane #(
      .EXPONENT_WIDTH (8),
      .FRACTION_WIDTH (23)
    ) u_single (
      .clk      (clk),
      .high     (high[32*lane+:32]),
      .low      (low[32*lane+:32]),
      .addend   (addend[32*lane+:32]),
      .sum_high (single_high[lane]),
      .sum_low  (single_low[lane])
    );
  end

  // Format select
  logic [ADDER_LATENCY-1:0] format_delay;

  always_ff @(posedge clk) begin
    format_delay <= {format_delay[ADDER_LATENCY-2:0], format};
  end

  assign sum_high = format_delay[ADDER_LATENCY-1] ? double_high : single_high;
  assign sum_low  = format_delay[ADDER_LATENCY-1] ? double_low : single_low;

endmodule
