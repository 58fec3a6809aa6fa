// -----------------------------------------------------------------------------
// cre_clock_reset.sv  Clock root, register clock divider, reset synchronizers
// -----------------------------------------------------------------------------

module cre_clock_reset (
  input  logic clk,
  input  logic tck,
  input  logic test_mode,
  input  logic rst_n,
  input  logic rst_reg_n,
  input  logic trst_n,

  output logic core_clk,
  output logic clk_reg,
  output logic reg_phase,
  output logic core_phase,

  output logic core_reset_sampled,
  output logic core_reset_early,
  output logic core_reset,
  output logic reg_reset,
  output logic tap_reset,
  output logic tap_start_reset
);

  logic       divider_clear;
  logic       core_reset_async;
  logic       divider_enable;
  logic [2:0] core_delay;

  // ---------------------------------------------------------------------------
  // Core clock root
  // ---------------------------------------------------------------------------

  cre_clock_mux u_clock_mux (
    .clk_function (clk),
    .clk_test     (tck),
    .select_test  (test_mode),
    .clk_out      (core_clk)
  );

  // ---------------------------------------------------------------------------
  // Register clock divider
  // ---------------------------------------------------------------------------

  // The divider stops only while both resets are asserted, so either domain can
  // be reset alone with clk_reg running. Its clear passes a synchronizer to
  // avoid an asynchronous release on the gate enable.
  cre_reset_sync u_divider_sync (
    .clk        (core_clk),
    .reset_in_n (rst_n | rst_reg_n),
    .reset      (divider_clear)
  );

  always_ff @(posedge core_clk) begin
    if (divider_clear) begin
      divider_enable <= 1'b0;
      reg_phase      <= 1'b0;
      core_phase     <= 1'b0;
    end else begin
      divider_enable <= ~divider_enable;
      reg_phase      <= ~divider_enable;
      core_phase     <= ~divider_enable;
    end
  end

  cre_clock_gate u_register_gate (
    .clk         (core_clk),
    .enable      (divider_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_reg)
  );

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  cre_reset_sync u_core_sync (
    .clk        (core_clk),
    .reset_in_n (rst_n),
    .reset      (core_reset_async)
  );

  // The first delay flop resolves the asynchronous assertion. The register
  // block samples it on clk_reg to close the AXI readies, at the second or
  // third clk edge, and it masks a TAP start in the BIST controller. ctb_ready
  // closes on the early copy at the third edge, and the core logic takes reset
  // at the fourth.
  always_ff @(posedge core_clk) begin
    core_delay <= {core_delay[1:0], core_reset_async};
  end

  assign core_reset_sampled = core_delay[0];
  assign core_reset_early   = core_delay[1];

  always_ff @(posedge core_clk) begin
    core_reset <= core_delay[2];
  end

  // ---------------------------------------------------------------------------
  // Register and test resets
  // ---------------------------------------------------------------------------

  cre_reset_sync u_register_sync (
    .clk        (clk_reg),
    .reset_in_n (rst_reg_n),
    .reset      (reg_reset)
  );

  // Both TAP resets act on the TAP's flops asynchronously, because tck runs
  // only on a tester. The core reset clears the TAP's MBIST start request.
  cre_reset_sync u_tap_sync (
    .clk        (tck),
    .reset_in_n (trst_n),
    .reset      (tap_reset)
  );

  cre_reset_sync u_tap_start_reset_sync (
    .clk        (tck),
    .reset_in_n (rst_n),
    .reset      (tap_start_reset)
  );

endmodule
