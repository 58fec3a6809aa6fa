// -----------------------------------------------------------------------------
// probe_tb.sv  Reset states and port-to-write-back latency of cre_top
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module probe_tb;
  import cre_pkg::*;

  localparam real HALF       = 0.533;
  localparam real TCK_HALF   = 5.0;
  localparam real DRIVE      = 0.1;
  localparam real SAMPLE     = 0.05;
  localparam int  CORE_RESET = 8;
  localparam int  REG_RESET  = 8;
  localparam int  ISOLATED   = 8;
  localparam int  BEATS      = 16;
  localparam int  CONTROLS   = 9;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b1;
  logic                     rst_reg_n = 1'b1;
  logic                     ctb_valid = 1'b0;
  logic                     ctb_ready;
  logic [31:0]              ctb_header = '0;
  logic [PAYLOAD_WIDTH-1:0] ctb_payload = '0;
  logic                     res_valid;
  logic                     res_ready = 1'b1;
  logic [31:0]              res_header;
  logic [PAYLOAD_WIDTH-1:0] res_payload;
  logic                     axi_awvalid = 1'b0;
  logic                     axi_awready;
  logic [11:0]              axi_awaddr = '0;
  logic                     axi_wvalid = 1'b0;
  logic                     axi_wready;
  logic [31:0]              axi_wdata = '0;
  logic [3:0]               axi_wstrb = '0;
  logic                     axi_bvalid;
  logic                     axi_bready = 1'b0;
  logic [1:0]               axi_bresp;
  logic                     axi_arvalid = 1'b0;
  logic                     axi_arready;
  logic [11:0]              axi_araddr = '0;
  logic                     axi_rvalid;
  logic                     axi_rready = 1'b0;
  logic [31:0]              axi_rdata;
  logic [1:0]               axi_rresp;
  logic                     irq;
  logic                     reg_phase;
  logic                     tck = 1'b0;
  logic                     trst_n = 1'b1;
  logic                     tms = 1'b0;
  logic                     tdi = 1'b0;
  logic                     tdo;
  logic                     test_mode = 1'b0;
  logic                     scan_en = 1'b0;
  logic [NUM_SLICES-1:0]    scan_in = '0;
  logic [NUM_SLICES-1:0]    scan_out;

  cre_top dut (.*);

  // ---------------------------------------------------------------------------
  // Clock, edge count and sample point
  // ---------------------------------------------------------------------------
  bit   clock_on = 1'b1;
  int   edges = 0;
  event sampled;

  initial begin
    forever begin
      #(HALF);
      if (clock_on)
        clk = ~clk;
    end
  end

  always @(posedge clk)
    edges++;

  always @(negedge clk) begin
    #(HALF - SAMPLE);
    ->sampled;
  end

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #(DRIVE);
  endtask

  // ---------------------------------------------------------------------------
  // Unknown control outputs
  // ---------------------------------------------------------------------------
  string phase = "power-on";
  bit    checking = 1'b0;
  int    checked = 0;
  int    unknown [CONTROLS];
  int    first_unknown [CONTROLS];
  string names [CONTROLS] = '{"ctb_ready", "res_valid", "axi_awready", "axi_wready", "axi_arready",
                              "axi_bvalid", "axi_rvalid", "irq", "reg_phase"};
  logic  values [CONTROLS];

  always @(sampled) begin
    values = '{ctb_ready, res_valid, axi_awready, axi_wready, axi_arready,
               axi_bvalid, axi_rvalid, irq, reg_phase};
    if (checking) begin
      checked++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (values[index] !== 1'b0 && values[index] !== 1'b1) begin
          if (unknown[index] == 0)
            first_unknown[index] = edges;
          unknown[index]++;
        end
      end
    end
  end

  task automatic start_check(string name);
    phase   = name;
    checked = 0;
    for (int index = 0; index < CONTROLS; index++)
      unknown[index] = 0;
    checking = 1'b1;
  endtask

  task automatic end_check();
    checking = 1'b0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0)
        $display("UNKNOWN phase=%s output=%s cycles=%0d first_edge=%0d", phase, names[index],
                 unknown[index], first_unknown[index]);
    end
    $display("CHECKED phase=%s cycles=%0d", phase, checked);
  endtask

  // ---------------------------------------------------------------------------
  // Resets at their minimum lengths
  // ---------------------------------------------------------------------------
  // tck never runs together with clk, so the TAP reset stops clk.
  task automatic tap_reset();
    clock_on = 1'b0;
    #(4 * HALF);
    trst_n = 1'b0;
    repeat (2) begin
      #(TCK_HALF) tck = 1'b1;
      #(TCK_HALF) tck = 1'b0;
    end
    trst_n = 1'b1;
    #(TCK_HALF);
    clock_on = 1'b1;
    step();
  endtask

  task automatic wait_ready(int limit);
    int waited = 0;
    while (ctb_ready !== 1'b1 && waited < limit) begin
      step();
      waited++;
    end
    $display("READY phase=%s after=%0d ctb_ready=%b", phase, waited, ctb_ready);
  endtask

  // ---------------------------------------------------------------------------
  // Register writes on clk_reg edges
  // ---------------------------------------------------------------------------
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    bit aw_done = 1'b0;
    bit w_done  = 1'b0;
    bit b_done  = 1'b0;
    int guard   = 0;
    while (reg_phase !== 1'b1 && guard < 100) begin
      step();
      guard++;
    end
    step();
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b1;
    while (!b_done && guard < 400) begin
      @(sampled);
      if (reg_phase === 1'b1) begin
        if (axi_awvalid && axi_awready === 1'b1)
          aw_done = 1'b1;
        if (axi_wvalid && axi_wready === 1'b1)
          w_done = 1'b1;
        if (axi_bvalid === 1'b1)
          b_done = 1'b1;
      end
      step();
      if (aw_done)
        axi_awvalid = 1'b0;
      if (w_done)
        axi_wvalid = 1'b0;
      guard++;
    end
    axi_bready = 1'b0;
    if (!b_done)
      $display("ERROR register write to %h got no response", address);
  endtask

  // ---------------------------------------------------------------------------
  // Contributions and latency
  // ---------------------------------------------------------------------------
  int accepted_edge [BEATS];
  int results = 0;

  function automatic logic [63:0] word_value(int beat, int slice);
    return 64'h3FF0_0000_0000_0000 | (64'(beat) << 40) | (64'(slice) << 32);
  endfunction

  task automatic send_beat(int beat);
    bit accepted = 1'b0;
    int guard    = 0;
    ctb_valid  = 1'b1;
    ctb_header = {16'(beat * 8), 8'hFF, 2'b00, 1'b1, 5'd0};
    for (int slice = 0; slice < NUM_SLICES; slice++)
      ctb_payload[64 * slice +: 64] = word_value(beat, slice);
    while (!accepted && guard < 400) begin
      @(sampled);
      accepted = (ctb_ready === 1'b1);
      step();
      guard++;
    end
    if (accepted)
      accepted_edge[beat] = edges;
    else
      $display("ERROR beat %0d not accepted", beat);
    ctb_valid = 1'b0;
  endtask

  always @(sampled) begin
    if (res_valid === 1'b1 && res_ready)
      results++;
  end

`ifndef NETLIST
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_watch
    always @(sampled) begin
      if (dut.g_slice[slice].u_slice.bank0.high_macro.wen_in === 1'b1)
        report_write(slice, 0, dut.g_slice[slice].u_slice.bank0.high_macro.wdata_in);
      if (dut.g_slice[slice].u_slice.bank1.high_macro.wen_in === 1'b1)
        report_write(slice, 1, dut.g_slice[slice].u_slice.bank1.high_macro.wdata_in);
    end
  end
`endif

  // The write lands at the coming edge, which is edge number edges + 1.
  task automatic report_write(int slice, int bank, logic [63:0] data);
    for (int beat = 0; beat < BEATS; beat++) begin
      if (accepted_edge[beat] != 0 && data === word_value(beat, slice))
        $display("LATENCY beat=%0d slice=%0d bank=%0d cycles=%0d", beat, slice, bank,
                 edges + 1 - accepted_edge[beat]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  int idle;
  int last;

  initial begin
    for (int beat = 0; beat < BEATS; beat++)
      accepted_edge[beat] = 0;
    $display("PLAN beats=%0d isolated=%0d slices=%0d", BEATS, ISOLATED, NUM_SLICES);
    step(4);

    // Both resets together from power-on, which the specification requires
    phase = "power_on";
    tap_reset();
    step(4);
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    step(CORE_RESET);
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;
    wait_ready(200);
    start_check("power_on");
    step(32);
    end_check();

    // Each reset alone
    phase = "alone";
    rst_n = 1'b0;
    step(CORE_RESET);
    rst_n = 1'b1;
    step(4);
    rst_reg_n = 1'b0;
    step(REG_RESET);
    rst_reg_n = 1'b1;
    wait_ready(200);
    start_check("alone");
    step(32);
    end_check();

    // Both core resets together
    phase = "together";
    tap_reset();
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    step(CORE_RESET);
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;
    start_check("together");
    wait_ready(200);

    // One FP64 job of 16 rows: isolated beats, then a burst at full rate
    reg_write(ADDR_JOB_BASE, {7'd0, 9'(BEATS), 16'd0});
    reg_write(ADDR_JOB_EXPECT, 32'(BEATS));
    reg_write(ADDR_JOB_OPEN, 32'h0000_0100);
    for (int beat = 0; beat < ISOLATED; beat++) begin
      send_beat(beat);
      step(24);
    end
    for (int beat = ISOLATED; beat < BEATS; beat++)
      send_beat(beat);
    idle = 0;
    while (idle < 300 && edges < 20000) begin
      last = results;
      step();
      idle = (results == last) ? idle + 1 : 0;
    end
    $display("RESULTS beats=%0d", results);
    end_check();
    $display("PROBE DONE");
    $finish;
  end

endmodule
