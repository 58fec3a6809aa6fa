// -----------------------------------------------------------------------------
// cre_top_tb.sv  Self-checking testbench of cre_top
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module cre_top_tb;

  import cre_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int          NUM_WORDS     = 8;
  localparam int          NUM_ROWS      = 256;
  localparam int          NUM_JOBS      = 32;
  localparam realtime     DRIVE         = 0.02;
  localparam realtime     SAMPLE        = 0.05;
  localparam realtime     PUSH          = 0.01;
  localparam realtime     TCK_HALF      = 5.0;
  localparam int          CORE_RESET    = 8;
  localparam int          REG_RESET     = 8;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_BIST_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_BIST_FAIL    = 12'h00C;
  localparam logic [11:0] ADDR_JOB_BASE     = 12'h010;
  localparam logic [11:0] ADDR_JOB_EXPECT   = 12'h014;
  localparam logic [11:0] ADDR_JOB_OPEN     = 12'h018;
  localparam logic [11:0] ADDR_OPEN_RESULT  = 12'h01C;
  localparam logic [11:0] ADDR_DONE         = 12'h020;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h024;
  localparam logic [11:0] ADDR_ERROR        = 12'h028;
  localparam logic [11:0] ADDR_DROPPED      = 12'h02C;
  localparam logic [11:0] ADDR_JOB_STATUS   = 12'h100;
  localparam logic [11:0] ADDR_JOB_COUNT    = 12'h180;

  localparam logic [31:0] ID_VALUE      = 32'h1C4E_0001;
  localparam logic [1:0]  RESP_OKAY     = 2'b00;
  localparam logic [1:0]  RESP_SLVERR   = 2'b10;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;

  localparam int          JOB_IDLE      = 0;
  localparam int          JOB_OPEN      = 1;
  localparam int          JOB_FINISHED  = 2;

  localparam int          CODE_ACCEPTED = 0;
  localparam int          CODE_OVERLAP  = 1;
  localparam int          CODE_BUSY     = 2;
  localparam int          CODE_BAD      = 3;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         rst_reg_n   = 1'b0;
  logic         tck         = 1'b0;
  logic         trst_n      = 1'b1;
  logic         tms         = 1'b1;
  logic         tdi         = 1'b0;
  logic         tdo;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [7:0]   scan_in     = 8'd0;
  logic [7:0]   scan_out;

  logic         ctb_valid   = 1'b0;
  logic         ctb_ready;
  logic [31:0]  ctb_header  = 32'd0;
  logic [511:0] ctb_payload = 512'd0;

  logic         res_valid;
  logic         res_ready   = 1'b0;
  logic [31:0]  res_header;
  logic [511:0] res_payload;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr  = 12'd0;
  logic         axi_wvalid  = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata   = 32'd0;
  logic [3:0]   axi_wstrb   = 4'd0;
  logic         axi_bvalid;
  logic         axi_bready  = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr  = 12'd0;
  logic         axi_rvalid;
  logic         axi_rready  = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         irq;
  logic         reg_phase;

  cre_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_reg_n   (rst_reg_n),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ctb_valid   (ctb_valid),
    .ctb_ready   (ctb_ready),
    .ctb_header  (ctb_header),
    .ctb_payload (ctb_payload),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_header  (res_header),
    .res_payload (res_payload),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .reg_phase   (reg_phase)
  );

  // ---------------------------------------------------------------------------
  // Run control and reporting
  // ---------------------------------------------------------------------------
  string       test_name = "workload";
  int unsigned seed      = 1;
  real         period_ns = 1.066667;
  int          errors    = 0;
  longint      cycle     = 0;

  // A tester stops clk, at its low level, while tck runs
  bit          clk_stopped = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR test=%s time=%0.3f ns cycle=%0d: %s", test_name, $realtime, cycle, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clock and watchdog
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_stopped)
        clk = ~clk;
    end
  end

  initial begin
    #(200000.0);
    fail("watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Cycle sampler and port-level checks
  // ---------------------------------------------------------------------------
  // Every bench process drives at DRIVE after a clk edge and samples at
  // SAMPLE, so the sampled values are those seen by the next edge.
  logic   sampled_phase      = 1'b0;
  logic   previous_phase     = 1'b0;
  int     joint_quiet        = 0;
  int     core_reset_cycles  = 0;
  int     reg_reset_cycles   = 0;
  longint ready_high_count   = 0;
  longint tap_capture_count  = 0;
  bit     axi_wait_b         = 1'b0;
  bit     axi_wait_r         = 1'b0;
  logic   b_pending          = 1'b0;
  logic [1:0]  b_pending_resp;
  logic   r_pending          = 1'b0;
  logic [33:0] r_pending_data;

  always @(posedge clk) begin
    #(SAMPLE);
    cycle++;
    core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
    reg_reset_cycles  = rst_reg_n ? 0 : reg_reset_cycles + 1;
    joint_quiet       = (!rst_n && !rst_reg_n) ? 0 : joint_quiet + 1;

    // The register clock runs through either reset alone
    if (joint_quiet > 6 && reg_phase === previous_phase)
      fail($sformatf("reg_phase did not alternate (stayed %b)", reg_phase));
    previous_phase = reg_phase;

    // Register reset gates the port at once
    if (!rst_reg_n && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
                       axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
      fail($sformatf("AXI outputs not low in register reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));

    // Core reset holds every ready low from the third clk edge, the AXI
    // readies from a clk_reg edge
    if (core_reset_cycles >= 4 && ctb_ready !== 1'b0)
      fail($sformatf("ctb_ready high %0d edges into core reset", core_reset_cycles - 1));
    if (core_reset_cycles >= 4 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
      fail($sformatf("AXI ready high %0d edges into core reset", core_reset_cycles - 1));
    if (core_reset_cycles >= 7 && res_valid !== 1'b0)
      fail($sformatf("res_valid high %0d edges into core reset", core_reset_cycles - 1));
    if (rst_n && ctb_ready === 1'b1)
      ready_high_count++;

    // Register response channels
    if (reg_phase && rst_reg_n) begin
      if (axi_bvalid && !axi_wait_b)
        fail("B response with no write outstanding");
      if (axi_rvalid && !axi_wait_r)
        fail("R response with no read outstanding");
      if (b_pending && (!axi_bvalid || axi_bresp !== b_pending_resp))
        fail("B response changed or dropped before bready");
      if (r_pending && (!axi_rvalid || {axi_rresp, axi_rdata} !== r_pending_data))
        fail("R response changed or dropped before rready");
      b_pending      = axi_bvalid && !axi_bready;
      b_pending_resp = axi_bresp;
      r_pending      = axi_rvalid && !axi_rready;
      r_pending_data = {axi_rresp, axi_rdata};
    end
    if (reg_phase && axi_wvalid && axi_wready === 1'b1)
      axi_w_cycle = cycle;
    if (!rst_reg_n) begin
      b_pending = 1'b0;
      r_pending = 1'b0;
    end

    // Outputs with no function outside scan
    if (scan_out !== 8'd0)
      fail($sformatf("scan_out %h outside scan", scan_out));

    sampled_phase = reg_phase;
  end

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #(PUSH);
  endtask

  // ---------------------------------------------------------------------------
  // Reference model state
  // ---------------------------------------------------------------------------
  logic [63:0]  acc_high [NUM_WORDS][NUM_ROWS];
  logic [63:0]  acc_low  [NUM_WORDS][NUM_ROWS];
  int           job_state    [NUM_JOBS];
  bit           job_fp64     [NUM_JOBS];
  int           job_base     [NUM_JOBS];
  int           job_count    [NUM_JOBS];
  int           job_expected [NUM_JOBS];
  int           job_received [NUM_JOBS];
  bit           job_error    [NUM_JOBS];
  bit           job_done     [NUM_JOBS];
  logic [543:0] expected_results [NUM_JOBS][$];
  int           finish_order[$];
  int unsigned  model_dropped = 0;
  bit           model_open_valid = 1'b0;
  logic [31:0]  model_open_result = 32'd0;
  logic [31:0]  model_job_base   = 32'd0;
  logic [31:0]  model_job_expect = 32'd0;
  logic [31:0]  model_irq_enable = 32'd0;
  int           results_checked  = 0;

  function automatic void model_core_reset();
    for (int i = 0; i < NUM_WORDS; i++)
      for (int r = 0; r < NUM_ROWS; r++) begin
        acc_high[i][r] = 64'd0;
        acc_low[i][r]  = 64'd0;
      end
    for (int j = 0; j < NUM_JOBS; j++) begin
      job_state[j]    = JOB_IDLE;
      job_fp64[j]     = 1'b0;
      job_base[j]     = 0;
      job_count[j]    = 0;
      job_expected[j] = 0;
      job_received[j] = 0;
      job_error[j]    = 1'b0;
      job_done[j]     = 1'b0;
      expected_results[j].delete();
    end
    finish_order.delete();
    model_dropped     = 0;
    model_open_valid  = 1'b0;
    model_open_result = 32'd0;
  endfunction

  function automatic void model_reg_reset();
    model_job_base   = 32'd0;
    model_job_expect = 32'd0;
    model_irq_enable = 32'd0;
  endfunction

  function automatic logic [31:0] done_mask();
    logic [31:0] mask;
    for (int j = 0; j < NUM_JOBS; j++)
      mask[j] = job_done[j];
    return mask;
  endfunction

  function automatic logic [31:0] error_mask();
    logic [31:0] mask;
    for (int j = 0; j < NUM_JOBS; j++)
      mask[j] = job_error[j];
    return mask;
  endfunction

  function automatic int pending_results();
    int total = 0;
    for (int j = 0; j < NUM_JOBS; j++)
      total += expected_results[j].size();
    return total;
  endfunction

  // Finished job: renormalize every row, clear it and queue both beats
  function automatic void model_finish(int job);
    logic [511:0] high_payload;
    logic [511:0] low_payload;
    logic [127:0] pair;
    logic [31:0]  header;
    int           row;
    job_state[job] = JOB_FINISHED;
    finish_order.push_back(job);
    for (int r = 0; r < job_count[job]; r++) begin
      row = job_base[job] + r;
      for (int i = 0; i < NUM_WORDS; i++) begin
        pair = word_renorm(job_fp64[job], acc_high[i][row], acc_low[i][row]);
        high_payload[64*i +: 64] = pair[127:64];
        low_payload[64*i +: 64]  = pair[63:0];
        acc_high[i][row] = 64'd0;
        acc_low[i][row]  = 64'd0;
      end
      header = {15'd0, 1'b0, 8'(r), job_error[job], 1'b0, job_fp64[job], 5'(job)};
      expected_results[job].push_back({header, high_payload});
      header = {15'd0, 1'(r == job_count[job] - 1), 8'(r), job_error[job], 1'b1, job_fp64[job], 5'(job)};
      expected_results[job].push_back({header, low_payload});
    end
  endfunction

  // P1 outcome of an accepted beat
  function automatic void model_accept(logic [31:0] header, logic [511:0] payload);
    int          job;
    bit          fp64;
    int          offset;
    int          per_beat;
    int          beat;
    int          row;
    logic [127:0] pair;
    job      = header[4:0];
    fp64     = header[5];
    offset   = header[31:16];
    per_beat = fp64 ? 8 : 16;
    beat     = offset / per_beat;
    if (job_state[job] != JOB_OPEN) begin
      model_dropped++;
      return;
    end
    job_received[job]++;
    if (fp64 != job_fp64[job] || header[7:6] != 2'b00 || (offset % per_beat) != 0 || beat >= job_count[job]) begin
      model_dropped++;
      job_error[job] = 1'b1;
    end else begin
      row = job_base[job] + beat;
      for (int i = 0; i < NUM_WORDS; i++)
        if (header[8 + i]) begin
          pair = word_update(fp64, acc_high[i][row], acc_low[i][row], payload[64*i +: 64]);
          acc_high[i][row] = pair[127:64];
          acc_low[i][row]  = pair[63:0];
        end
    end
    if (job_received[job] == job_expected[job])
      model_finish(job);
  endfunction

  function automatic string describe_header(logic [31:0] header);
    return $sformatf("job %0d fmt %0d half %0d err %0d row %0d last %0d upper %h",
                     header[4:0], header[5], header[6], header[7], header[15:8], header[16], header[31:17]);
  endfunction

  // Results beat against the job's next expected beat
  function automatic void model_result(logic [31:0] header, logic [511:0] payload);
    int           job;
    logic [543:0] expected;
    job = header[4:0];
    results_checked++;
    if (expected_results[job].size() == 0) begin
      fail($sformatf("unexpected results beat: %s", describe_header(header)));
      return;
    end
    if (finish_order.size() != 0 && finish_order[0] != job)
      fail($sformatf("results of job %0d while job %0d finished earlier", job, finish_order[0]));
    expected = expected_results[job].pop_front();
    if (expected[543:512] !== header)
      fail($sformatf("results header: expected %s, seen %s", describe_header(expected[543:512]), describe_header(header)));
    for (int i = 0; i < NUM_WORDS; i++)
      if (expected[64*i +: 64] !== payload[64*i +: 64])
        fail($sformatf("results job %0d row %0d half %0d word %0d: expected %h, seen %h",
                       job, expected[527:520], expected[518], i, expected[64*i +: 64], payload[64*i +: 64]));
    if (expected_results[job].size() == 0) begin
      job_state[job] = JOB_IDLE;
      job_done[job]  = 1'b1;
      foreach (finish_order[k])
        if (finish_order[k] == job) begin
          finish_order.delete(k);
          break;
        end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Contributions driver
  // ---------------------------------------------------------------------------
  logic [543:0] ctb_queue[$];
  bit           ctb_garbage       = 1'b1;
  longint       ctb_accepts       = 0;
  longint       ctb_first_accept  = -1;
  longint       ctb_last_accept   = -1;
  bit           ctb_ready_seen_low = 1'b0;
  int           ctb_ready_low_run  = 0;
  longint       axi_w_cycle        = 0;
  longint       ctb_idle_count    = 0;
  longint       ctb_stall_count   = 0;
  longint       ctb_idle_at_accept  = 0;
  longint       ctb_stall_at_accept = 0;

  function automatic logic [511:0] random_payload();
    logic [511:0] value;
    for (int k = 0; k < 16; k++)
      value[32*k +: 32] = $urandom();
    return value;
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE);
      if (ctb_queue.size() != 0) begin
        ctb_valid = 1'b1;
        {ctb_header, ctb_payload} = ctb_queue[0];
      end else begin
        ctb_valid = 1'b0;
        if (ctb_garbage) begin
          ctb_header  = $urandom();
          ctb_payload = random_payload();
        end
      end
      #(SAMPLE - DRIVE);
      if (rst_n && ctb_ready === 1'b0)
        ctb_ready_seen_low = 1'b1;
      ctb_ready_low_run = (rst_n && ctb_ready === 1'b0) ? ctb_ready_low_run + 1 : 0;
      if (!ctb_valid)
        ctb_idle_count++;
      else if (ctb_ready !== 1'b1)
        ctb_stall_count++;
      if (ctb_valid && ctb_ready === 1'b1 && rst_n && ctb_queue.size() != 0) begin
        model_accept(ctb_header, ctb_payload);
        void'(ctb_queue.pop_front());
        ctb_accepts++;
        if (ctb_first_accept < 0)
          ctb_first_accept = cycle;
        ctb_last_accept     = cycle;
        ctb_idle_at_accept  = ctb_idle_count;
        ctb_stall_at_accept = ctb_stall_count;
      end
    end
  end

  function automatic logic [31:0] make_header(int job, bit fp64, int beat, logic [7:0] enable);
    return {16'(beat * (fp64 ? 8 : 16)), enable, 2'b00, fp64, 5'(job)};
  endfunction

  function automatic void push_beat(logic [31:0] header, logic [511:0] payload);
    ctb_queue.push_back({header, payload});
  endfunction

  task automatic wait_ctb_empty(int limit = 20000);
    int waited = 0;
    while (ctb_queue.size() != 0 && waited < limit) begin
      step();
      waited++;
    end
    if (ctb_queue.size() != 0)
      fail($sformatf("contributions not accepted: %0d beats left, ctb_ready %b", ctb_queue.size(), ctb_ready));
  endtask

  // ---------------------------------------------------------------------------
  // Results sink
  // ---------------------------------------------------------------------------
  int           res_mode     = 0;
  int           res_percent  = 50;
  logic         res_held     = 1'b0;
  logic [543:0] res_held_beat;
  longint       res_beats    = 0;

  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE);
      case (res_mode)
        0:       res_ready = 1'b1;
        1:       res_ready = ($urandom_range(99) < res_percent);
        3: begin
          res_ready = 1'b1;
          res_mode  = 2;
        end
        default: res_ready = 1'b0;
      endcase
      #(SAMPLE - DRIVE);
      if (!rst_n || core_reset_cycles != 0) begin
        res_held = 1'b0;
      end else begin
        if (res_held && (res_valid !== 1'b1 || {res_header, res_payload} !== res_held_beat))
          fail("results beat changed or withdrawn before res_ready");
        if (res_valid === 1'b1 && res_ready) begin
          model_result(res_header, res_payload);
          res_beats++;
        end
        res_held      = (res_valid === 1'b1) && !res_ready;
        res_held_beat = {res_header, res_payload};
      end
    end
  end

  task automatic wait_results(int limit = 20000);
    int waited = 0;
    while (pending_results() != 0 && waited < limit) begin
      step();
      waited++;
    end
    if (pending_results() != 0)
      for (int j = 0; j < NUM_JOBS; j++)
        if (expected_results[j].size() != 0)
          fail($sformatf("job %0d: %0d results beats never came", j, expected_results[j].size()));
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master on clk, handshaking only at clk_reg edges
  // ---------------------------------------------------------------------------
  bit axi_lock = 1'b0;

  task automatic axi_acquire();
    while (axi_lock)
      @(posedge clk);
    axi_lock = 1'b1;
  endtask

  // Returns at DRIVE just after a clk_reg edge
  task automatic reg_edge();
    do begin
      @(posedge clk);
      #(DRIVE);
    end while (!sampled_phase);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed,
                           input int w_delay = 0, input int b_delay = 0);
    bit          aw_done = 1'b0;
    bit          w_done  = 1'b0;
    bit          fire_aw;
    bit          fire_w;
    bit          fire_b;
    bit          aborted;
    logic [1:0]  sampled_resp;
    int          edges   = 0;
    int          b_edges = 0;
    int          guard   = 0;
    axi_acquire();
    completed = 1'b0;
    response  = 2'bxx;
    reg_edge();
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    axi_wvalid  = (w_delay == 0);
    axi_bready  = 1'b0;
    forever begin
      #(SAMPLE - DRIVE);
      fire_aw      = axi_awvalid && axi_awready === 1'b1 && reg_phase;
      fire_w       = axi_wvalid && axi_wready === 1'b1 && reg_phase;
      fire_b       = axi_bready && axi_bvalid === 1'b1 && reg_phase && aw_done && w_done;
      aborted      = !rst_reg_n;
      sampled_resp = axi_bresp;
      @(posedge clk);
      #(DRIVE);
      if (aborted) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_bready  = 1'b0;
        axi_wait_b  = 1'b0;
        break;
      end
      if (fire_aw) begin
        aw_done     = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (fire_w) begin
        w_done     = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (fire_b) begin
        response   = sampled_resp;
        completed  = 1'b1;
        axi_bready = 1'b0;
        axi_wait_b = 1'b0;
        break;
      end
      if (aw_done && w_done)
        axi_wait_b = 1'b1;
      if (sampled_phase) begin
        edges++;
        if (!w_done && !axi_wvalid && edges >= w_delay)
          axi_wvalid = 1'b1;
        if (aw_done && w_done) begin
          if (b_edges >= b_delay)
            axi_bready = 1'b1;
          b_edges++;
        end
      end
      guard++;
      if (guard > 5000) begin
        fail($sformatf("AXI write to %h timed out (aw %0d w %0d)", address, aw_done, w_done));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_bready  = 1'b0;
        axi_wait_b  = 1'b0;
        break;
      end
    end
    axi_lock = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed, input int r_delay = 0);
    bit          ar_done = 1'b0;
    bit          fire_ar;
    bit          fire_r;
    bit          aborted;
    logic [33:0] sampled;
    int          r_edges = 0;
    int          guard   = 0;
    axi_acquire();
    completed = 1'b0;
    data      = 32'hxxxx_xxxx;
    response  = 2'bxx;
    reg_edge();
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b0;
    forever begin
      #(SAMPLE - DRIVE);
      fire_ar = axi_arvalid && axi_arready === 1'b1 && reg_phase;
      fire_r  = axi_rready && axi_rvalid === 1'b1 && reg_phase && ar_done;
      aborted = !rst_reg_n;
      sampled = {axi_rresp, axi_rdata};
      @(posedge clk);
      #(DRIVE);
      if (aborted) begin
        axi_arvalid = 1'b0;
        axi_rready  = 1'b0;
        axi_wait_r  = 1'b0;
        break;
      end
      if (fire_ar) begin
        ar_done     = 1'b1;
        axi_arvalid = 1'b0;
        axi_wait_r  = 1'b1;
      end
      if (fire_r) begin
        {response, data} = sampled;
        completed  = 1'b1;
        axi_rready = 1'b0;
        axi_wait_r = 1'b0;
        break;
      end
      if (sampled_phase && ar_done) begin
        if (r_edges >= r_delay)
          axi_rready = 1'b1;
        r_edges++;
      end
      guard++;
      if (guard > 5000) begin
        fail($sformatf("AXI read of %h timed out", address));
        axi_arvalid = 1'b0;
        axi_rready  = 1'b0;
        axi_wait_r  = 1'b0;
        break;
      end
    end
    axi_lock = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           logic [1:0] expect_resp = RESP_OKAY);
    logic [1:0] response;
    bit         completed;
    axi_write(address, data, strobe, response, completed);
    if (completed && response !== expect_resp)
      fail($sformatf("write %h: response %b, expected %b", address, response, expect_resp));
    if (!completed && rst_reg_n)
      fail($sformatf("write %h did not complete", address));
    if (completed) begin
      for (int k = 0; k < 4; k++)
        if (strobe[k]) begin
          if (address == ADDR_JOB_BASE)
            model_job_base[8*k +: 8] = data[8*k +: 8];
          if (address == ADDR_JOB_EXPECT)
            model_job_expect[8*k +: 8] = data[8*k +: 8];
          if (address == ADDR_IRQ_ENABLE)
            model_irq_enable[8*k +: 8] = data[8*k +: 8];
        end
      model_job_base   &= 32'h01FF_00FF;
      model_job_expect &= 32'h0000_FFFF;
      if (address == ADDR_DONE)
        for (int j = 0; j < NUM_JOBS; j++)
          if (strobe[j / 8] && data[j])
            job_done[j] = 1'b0;
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] expect_resp = RESP_OKAY);
    logic [1:0] response;
    bit         completed;
    axi_read(address, data, response, completed);
    if (!completed)
      fail($sformatf("read %h did not complete", address));
    else if (response !== expect_resp)
      fail($sformatf("read %h: response %b, expected %b", address, response, expect_resp));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                           string name = "");
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %s (%h): expected %h, seen %h (mask %h)", name, address, expected & mask, data & mask, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Job commands
  // ---------------------------------------------------------------------------
  function automatic int predict_open(int job, int base, int count, int expected);
    if (job_state[job] != JOB_IDLE)
      return CODE_BUSY;
    if (count == 0 || base + count > NUM_ROWS || expected == 0)
      return CODE_BAD;
    for (int k = 0; k < NUM_JOBS; k++)
      if (job_state[k] != JOB_IDLE && base < job_base[k] + job_count[k] && job_base[k] < base + count)
        return CODE_OVERLAP;
    return CODE_ACCEPTED;
  endfunction

  function automatic void model_open(int job, bit fp64, int base, int count, int expected);
    job_state[job]    = JOB_OPEN;
    job_fp64[job]     = fp64;
    job_base[job]     = base;
    job_count[job]    = count;
    job_expected[job] = expected;
    job_received[job] = 0;
    job_error[job]    = 1'b0;
    job_done[job]     = 1'b0;
  endfunction

  // Both predictions are allowed because results may leave during the command
  task automatic open_job(input int job, input bit fp64, input int base, input int count, input int expected,
                          output int code);
    logic [31:0] value;
    int          predicted_before;
    int          predicted_after;
    value = {7'd0, 9'(count), 8'd0, 8'(base)};
    if (model_job_base !== value)
      reg_write(ADDR_JOB_BASE, value);
    if (model_job_expect !== 32'(expected))
      reg_write(ADDR_JOB_EXPECT, 32'(expected));
    predicted_before = predict_open(job, base, count, expected);
    reg_write(ADDR_JOB_OPEN, {23'd0, fp64, 3'd0, 5'(job)});
    predicted_after = predict_open(job, base, count, expected);
    reg_read(ADDR_OPEN_RESULT, value);
    code = value[1:0];
    if (value[31] !== 1'b1 || value[12:8] !== 5'(job))
      fail($sformatf("OPEN_RESULT %h after opening job %0d", value, job));
    if (code != predicted_before && code != predicted_after)
      fail($sformatf("open job %0d base %0d count %0d expect %0d: code %0d, expected %0d",
                     job, base, count, expected, code, predicted_after));
    model_open_valid  = 1'b1;
    model_open_result = value;
    if (code == CODE_ACCEPTED && value[31])
      model_open(job, fp64, base, count, expected);
  endtask

  task automatic open_ok(int job, bit fp64, int base, int count, int expected);
    int code;
    open_job(job, fp64, base, count, expected, code);
    if (code != CODE_ACCEPTED)
      fail($sformatf("job %0d was not opened (code %0d)", job, code));
  endtask

  // Retries while the rows or the job number are still draining
  task automatic open_soon(int job, bit fp64, int base, int count, int expected);
    int code;
    int tries = 0;
    do begin
      open_job(job, fp64, base, count, expected, code);
      tries++;
    end while (code != CODE_ACCEPTED && tries < 400);
    if (code != CODE_ACCEPTED)
      fail($sformatf("job %0d could not be opened (code %0d)", job, code));
  endtask

  // ---------------------------------------------------------------------------
  // Beat builders
  // ---------------------------------------------------------------------------
  function automatic logic [511:0] payload_f64(int exponent_low, int exponent_high);
    logic [511:0] value;
    for (int i = 0; i < NUM_WORDS; i++)
      value[64*i +: 64] = random_f64(exponent_low, exponent_high);
    return value;
  endfunction

  function automatic logic [511:0] payload_f32(int exponent_low, int exponent_high);
    logic [511:0] value;
    for (int k = 0; k < 16; k++)
      value[32*k +: 32] = random_f32(exponent_low, exponent_high);
    return value;
  endfunction

  function automatic logic [511:0] payload_edge(bit fp64);
    logic [511:0] value;
    for (int i = 0; i < NUM_WORDS; i++)
      if (fp64)
        value[64*i +: 64] = edge_f64();
      else
        value[64*i +: 64] = {edge_f32(), edge_f32()};
    return value;
  endfunction

  function automatic logic [511:0] payload_mixed(bit fp64);
    if ($urandom_range(9) == 0)
      return payload_edge(fp64);
    return fp64 ? payload_f64(-24, 24) : payload_f32(-12, 12);
  endfunction

  // Two passes over the rows; the second starts with the rows the first
  // sent earliest, so the two updates of a row are at least count/2 apart.
  task automatic fan_in_two(inout logic [543:0] beats[$], input int job, input bit fp64, input int count,
                                     input bit edge_values);
    int order[$];
    int early[$];
    int late[$];
    for (int r = 0; r < count; r++)
      order.push_back(r);
    order.shuffle();
    for (int k = 0; k < count; k++)
      if (k < count / 2)
        early.push_back(order[k]);
      else
        late.push_back(order[k]);
    early.shuffle();
    late.shuffle();
    foreach (order[k])
      beats.push_back({make_header(job, fp64, order[k], 8'hFF), edge_values ? payload_mixed(fp64) : payload_f64(-20, 20)});
    foreach (early[k])
      beats.push_back({make_header(job, fp64, early[k], 8'hFF), edge_values ? payload_mixed(fp64) : payload_f64(-20, 20)});
    foreach (late[k])
      beats.push_back({make_header(job, fp64, late[k], 8'hFF), edge_values ? payload_mixed(fp64) : payload_f64(-20, 20)});
  endtask

  // One job opened, filled in two passes and drained
  task automatic run_simple_job(int job, bit fp64, int base, int count);
    logic [543:0] beats[$];
    open_soon(job, fp64, base, count, 2 * count);
    fan_in_two(beats, job, fp64, count, 1'b1);
    foreach (beats[k])
      ctb_queue.push_back(beats[k]);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Rows are cleared within 160 cycles of the release
  task automatic wait_ready(int limit = 162);
    int waited = 0;
    while (ctb_ready !== 1'b1 && waited < limit) begin
      step();
      waited++;
    end
    if (ctb_ready !== 1'b1)
      fail($sformatf("ctb_ready did not rise within %0d cycles", limit));
  endtask

  task automatic core_reset(int length = CORE_RESET);
    rst_n = 1'b0;
    ctb_queue.delete();
    model_core_reset();
    step(length);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(int length = REG_RESET);
    rst_reg_n = 1'b0;
    model_reg_reset();
    step(length);
    rst_reg_n = 1'b1;
  endtask

  task automatic joint_reset(int length = CORE_RESET);
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    ctb_queue.delete();
    model_core_reset();
    model_reg_reset();
    step(length);
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Test access port
  // ---------------------------------------------------------------------------
  task automatic tap_cycle(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5)
      tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(logic [3:0] code);
    bit         unused;
    logic [3:0] captured;
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    for (int k = 0; k < 4; k++)
      tap_cycle(k == 3, code[k], captured[k]);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit bit_out;
    data_out = 64'd0;
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_capture_count = ready_high_count;
    for (int k = 0; k < length; k++) begin
      tap_cycle(k == length - 1, data_in[k], bit_out);
      data_out[k] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_check_idcode(string when);
    logic [63:0] value;
    tap_dr(32, 64'd0, value);
    if (value[31:0] !== ID_VALUE)
      fail($sformatf("IDCODE %s: expected %h, seen %h", when, ID_VALUE, value[31:0]));
  endtask

  // Moves the TAP along a path of TMS values with TDI low
  task automatic tap_moves(string path);
    bit unused;
    foreach (path[k])
      tap_cycle(path[k] == "1", 1'b0, unused);
  endtask

  // IDCODE read in two halves with a pause between, then the pause states
  // of both register paths and an instruction loaded through Pause-IR
  task automatic tap_pause_walk();
    logic [31:0] value;
    logic [63:0] shifted;
    bit          bit_out;
    tap_reset();
    tap_moves("100");
    for (int k = 0; k < 16; k++) begin
      tap_cycle(k == 15, 1'b0, bit_out);
      value[k] = bit_out;
    end
    tap_moves("0010");
    for (int k = 16; k < 32; k++) begin
      tap_cycle(k == 31, 1'b0, bit_out);
      value[k] = bit_out;
    end
    tap_moves("10");
    if (value !== ID_VALUE)
      fail($sformatf("IDCODE read through Pause-DR: %h", value));

    // Capture-DR straight to Exit1-DR, then Exit2-DR to Update-DR
    tap_moves("1010110");

    // Capture-IR to Exit1-IR and Pause-IR, then BYPASS shifted in after Exit2-IR
    tap_moves("11010010");
    for (int k = 0; k < 4; k++)
      tap_cycle(k == 3, IR_BYPASS[k], bit_out);
    tap_moves("10");
    tap_dr(3, 64'h5, shifted);
    if (shifted[2:0] !== 3'b010)
      fail($sformatf("BYPASS loaded through Pause-IR shifted out %b", shifted[2:0]));

    // IDCODE shifted in, then Pause-IR left through Exit2-IR to Update-IR
    tap_moves("1100");
    for (int k = 0; k < 4; k++)
      tap_cycle(k == 3, IR_IDCODE[k], bit_out);
    tap_moves("0110");
    tap_check_idcode("after IDCODE loaded through Pause-IR");
  endtask

  // ---------------------------------------------------------------------------
  // Clocks taken in turn
  // ---------------------------------------------------------------------------
  // While clocks_in_turn is set, no tck edge may come within a clk period of
  // a clk edge, nor a clk edge within a tck period of a tck edge.
  bit      clocks_in_turn = 1'b0;
  realtime last_clk_edge  = -1000.0;
  realtime last_tck_edge  = -1000.0;

  always @(posedge clk) begin
    if (clocks_in_turn && $realtime - last_tck_edge < 2.0 * TCK_HALF)
      fail("clk edge within a tck period of a tck edge while the clocks are taken in turn");
    last_clk_edge = $realtime;
  end

  always @(posedge tck) begin
    if (clocks_in_turn && $realtime - last_clk_edge < period_ns)
      fail("tck edge within a clk period of a clk edge while the clocks are taken in turn");
    last_tck_edge = $realtime;
  end

  // Stops clk low after its next falling edge, then waits a tck period. The
  // plusarg clk_free keeps clk running, a bad input for the check above.
  task automatic stop_clk();
    @(posedge clk);
    clk_stopped = !$test$plusargs("clk_free");
    #(period_ns + 2.0 * TCK_HALF);
  endtask

  task automatic start_clk();
    #(2.0 * TCK_HALF);
    clk_stopped = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Start-up
  // ---------------------------------------------------------------------------
  task automatic power_on();
    bit unused;
    model_core_reset();
    model_reg_reset();
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    trst_n    = 1'b0;
    step(4);

    // trst_n alone clears tdo, with tck idle. It starts high and falls here,
    // so that its asynchronous reset sees an edge from any power-up state.
    if (tdo !== 1'b0)
      fail($sformatf("tdo %b with trst_n low before tck has run", tdo));
    repeat (2)
      tap_cycle(1'b1, 1'b0, unused);
    trst_n = 1'b1;
    step(CORE_RESET);
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;
    wait_ready();
    step(4);
  endtask

  // ===========================================================================
  // workload: eight FP64 jobs of fan-in 2 open, every beat to a random row
  // ===========================================================================
  localparam int WORK_ROWS   = 32;
  localparam int WORK_SLOTS  = NUM_ROWS / WORK_ROWS;
  localparam int WORK_JOBS   = 128;
  localparam int WORK_RECENT = 8;

  int     slot_job [WORK_SLOTS];
  int     slot_rows [WORK_SLOTS][$];
  bit     feeding        = 1'b0;
  int     recent_rows[$];
  longint recent_repeats = 0;

  // One beat offered each cycle, to a uniformly random remaining row and
  // contribution of the open jobs
  initial begin
    forever begin
      @(posedge clk);
      #(PUSH / 2.0);
      if (feeding && ctb_queue.size() == 0) begin
        int total;
        int pick;
        int row;
        total = 0;
        foreach (slot_job[s])
          if (slot_job[s] >= 0 && job_state[slot_job[s]] == JOB_OPEN)
            total += slot_rows[s].size();
        if (total != 0) begin
          pick = $urandom_range(total - 1);
          foreach (slot_job[s])
            if (pick >= 0 && slot_job[s] >= 0 && job_state[slot_job[s]] == JOB_OPEN) begin
              if (pick < slot_rows[s].size()) begin
                row = slot_rows[s][pick];
                slot_rows[s].delete(pick);
                push_beat(make_header(slot_job[s], 1'b1, row, 8'hFF), payload_f64(-20, 20));
                row += s * WORK_ROWS;
                foreach (recent_rows[k])
                  if (recent_rows[k] == row) begin
                    recent_repeats++;
                    break;
                  end
                recent_rows.push_back(row);
                if (recent_rows.size() > WORK_RECENT)
                  void'(recent_rows.pop_front());
                pick = -1;
              end else begin
                pick -= slot_rows[s].size();
              end
            end
        end
      end
    end
  end

  // Each row of the slot twice, taken in random order by the feeder
  task automatic open_slot(int slot, inout int job);
    while (job_state[job] != JOB_IDLE)
      job = (job + 1) % NUM_JOBS;
    open_ok(job, 1'b1, slot * WORK_ROWS, WORK_ROWS, 2 * WORK_ROWS);
    slot_job[slot] = job;
    slot_rows[slot].delete();
    for (int r = 0; r < WORK_ROWS; r++) begin
      slot_rows[slot].push_back(r);
      slot_rows[slot].push_back(r);
    end
    job = (job + 1) % NUM_JOBS;
  endtask

  function automatic int rows_left();
    int total = 0;
    foreach (slot_rows[s])
      total += slot_rows[s].size();
    return total;
  endfunction

  task automatic test_workload();
    int      opened   = 0;
    int      next_job = 0;
    int      released = -1;
    longint  accepts_from;
    longint  stalls_from;
    longint  idles_from;
    longint  repeats_from;
    longint  accepts;
    longint  stalls;
    longint  idles;
    longint  repeats;
    realtime from_ns;
    realtime to_ns;
    real     gbps;
    real     whole_gbps;
    foreach (slot_job[s])
      slot_job[s] = -1;
    res_mode = 0;
    reg_write(ADDR_JOB_EXPECT, 2 * WORK_ROWS);

    // First opens
    for (int s = 0; s < WORK_SLOTS; s++) begin
      open_slot(s, next_job);
      opened++;
    end

    // Steady part, until the first slot whose job is not replaced
    feeding = 1'b1;
    step();
    from_ns      = $realtime - PUSH;
    accepts_from = ctb_accepts;
    stalls_from  = ctb_stall_count;
    idles_from   = ctb_idle_count;
    repeats_from = recent_repeats;
    while (released < 0) begin
      int slot;
      slot = -1;
      foreach (slot_job[s])
        if (slot < 0 && job_state[slot_job[s]] == JOB_IDLE)
          slot = s;
      if (slot < 0) begin
        step();
      end else if (opened < WORK_JOBS) begin
        open_slot(slot, next_job);
        opened++;
      end else begin
        released = slot;
      end
    end
    step();
    to_ns   = $realtime - PUSH;
    accepts = ctb_accepts - accepts_from;
    stalls  = ctb_stall_count - stalls_from;
    idles   = ctb_idle_count - idles_from;
    repeats = recent_repeats - repeats_from;
    // Cycles with no beat offered are left out. Every open job is then
    // waiting for its drain, or a slot for its next open over the register port.
    gbps    = real'(accepts) * 512.0 / (real'(accepts + stalls) * period_ns);

    // Final drain
    while (rows_left() != 0)
      step();
    wait_ctb_empty();
    feeding = 1'b0;
    whole_gbps = real'(ctb_accepts - accepts_from) * 512.0 /
                 (real'(ctb_accepts - accepts_from + ctb_stall_at_accept - stalls_from) * period_ns);
    wait_results();
    $display("workload: %0d jobs; steady part %0.1f to %0.1f ns: %0d beats accepted in %0d cycles with a beat offered, %0d of them with ctb_ready low, %0d cycles without a beat",
             opened, from_ns, to_ns, accepts, accepts + stalls, stalls, idles);
    $display("workload: %0d beats (%0.1f%%) to a row among the %0d beats before; %0.1f Gb/s over every cycle with a beat offered",
             repeats, 100.0 * real'(repeats) / real'(accepts), WORK_RECENT, whole_gbps);
    $display("FIGURE throughput_gbps %0.1f", gbps);
    $display("FIGURE steady_from_ns %0.1f", from_ns);
    $display("FIGURE steady_to_ns %0.1f", to_ns);
    step(10);
    reg_check(ADDR_DONE, done_mask(), 32'hFFFF_FFFF, "DONE");
    reg_check(ADDR_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR");
    reg_check(ADDR_DROPPED, 32'd0, 32'hFFFF_FFFF, "DROPPED");
  endtask

  // ===========================================================================
  // same_address: same-row pairs at every issue distance, sustained interval
  // ===========================================================================
  task automatic same_row_job(int job, int base, int distance, int variant);
    logic [543:0] first;
    logic [543:0] second;
    longint       first_cycle;
    int           expected;
    int           fillers;
    fillers  = (variant == 0) ? 0 : distance - 1;
    expected = 2 + fillers + (variant == 1 ? 1 : 0);
    open_soon(job, 1'b1, base, 32, expected);
    first  = {make_header(job, 1'b1, 0, 8'hFF), payload_f64(-8, 8)};
    second = {make_header(job, 1'b1, 0, 8'hFF), payload_f64(-8, 8)};
    step();
    push_beat(first[543:512], first[511:0]);
    if (variant == 0) begin
      step(distance);
      first_cycle = ctb_last_accept;
      push_beat(second[543:512], second[511:0]);
      wait_ctb_empty();
      if (ctb_last_accept - first_cycle != distance)
        $display("note: distance %0d accepted %0d cycles apart", distance, ctb_last_accept - first_cycle);
    end else begin
      // Fillers go to distinct rows of the other bank (variant 1) or of the
      // same bank (variant 2), so that they never stall among themselves
      for (int k = 0; k < fillers; k++)
        push_beat(make_header(job, 1'b1, (variant == 1) ? 2 * k + 1 : 2 * k + 2, 8'hFF), payload_f64(-8, 8));
      push_beat(second[543:512], second[511:0]);
      wait_ctb_empty();
      if (variant == 1) begin
        // A beat without updates finishes the job, moving the drain later
        step(distance);
        push_beat(make_header(job, 1'b1, 31, 8'h00), random_payload());
        wait_ctb_empty();
      end
    end
  endtask

  task automatic test_same_address();
    longint accepted[$];
    longint previous;
    int     interval;
    int     job = 0;
    res_mode = 0;

    // Sustained stream into one row of every slice
    open_ok(0, 1'b1, 10, 1, 48);
    for (int k = 0; k < 48; k++)
      push_beat(make_header(0, 1'b1, 0, 8'hFF), payload_f64(-10, 10));
    previous = ctb_accepts;
    while (ctb_accepts < previous + 48) begin
      longint accepts_before;
      accepts_before = ctb_accepts;
      step();
      if (ctb_accepts != accepts_before)
        accepted.push_back(ctb_last_accept);
    end
    interval = int'((accepted[47] - accepted[15] + 31) / 32);
    $display("same_address: beats 16 to 48 took %0d cycles", accepted[47] - accepted[15]);
    $display("FIGURE same_address_cycles %0d", interval);
    wait_results();

    // Pairs at distances 1 to 16, each variant in its own rows
    for (int variant = 0; variant < 3; variant++)
      for (int distance = 1; distance <= 16; distance++) begin
        same_row_job(job, 32 * ((variant * 16 + distance) % 8), distance, variant);
        wait_results();
        job = (job + 1) % NUM_JOBS;
      end

    // Drained rows reopened at once by a new job
    open_ok(1, 1'b1, 100, 4, 4);
    for (int r = 0; r < 4; r++)
      push_beat(make_header(1, 1'b1, r, 8'hFF), payload_f64(-8, 8));
    wait_ctb_empty();
    open_soon(2, 1'b1, 100, 4, 2);
    push_beat(make_header(2, 1'b1, 3, 8'h0F), payload_f64(-8, 8));
    push_beat(make_header(2, 1'b1, 3, 8'hF0), payload_f64(-8, 8));
    wait_ctb_empty();
    wait_results();
  endtask

  // ===========================================================================
  // fp32: FP32 jobs, mixed with FP64 jobs
  // ===========================================================================
  task automatic test_fp32();
    logic [543:0] beats[$];
    res_mode = 0;

    // Fan-in of three with random word enables
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 4; k++) begin
        int job;
        job = round * 4 + k;
        open_ok(job, 1'b0, 64 * k, 16, 48);
        beats.delete();
        for (int pass = 0; pass < 3; pass++)
          for (int r = 0; r < 16; r++)
            beats.push_back({make_header(job, 1'b0, r, 8'($urandom())), payload_mixed(1'b0)});
        beats.shuffle();
        foreach (beats[n])
          push_beat(beats[n][543:512], beats[n][511:0]);
      end
      wait_ctb_empty();
      wait_results();
    end

    // FP32 and FP64 jobs side by side, the whole row range
    open_ok(20, 1'b0, 0, 128, 256);
    open_ok(21, 1'b1, 128, 128, 256);
    beats.delete();
    fan_in_two(beats, 20, 1'b0, 128, 1'b1);
    fan_in_two(beats, 21, 1'b1, 128, 1'b1);
    beats.shuffle();
    foreach (beats[n])
      push_beat(beats[n][543:512], beats[n][511:0]);
    wait_ctb_empty();
    wait_results();

    // Exponents far apart, where the low word matters
    open_ok(22, 1'b0, 0, 8, 32);
    for (int pass = 0; pass < 4; pass++)
      for (int r = 0; r < 8; r++)
        push_beat(make_header(22, 1'b0, r, 8'hFF), pass[0] ? payload_f32(-40, -20) : payload_f32(10, 30));
    wait_ctb_empty();
    wait_results();

    // Rare operand classes of the adder, directed and steered
    sequence_job(23, 1'b0, 100);
    steered_job(24, 1'b0, 128, 96);
    wait_results();
  endtask

  // ===========================================================================
  // special: NaN, infinity, overflow, subnormals and zero signs
  // ===========================================================================
  localparam int SPECIAL_SEQUENCES = 24;

  function automatic void special_sequence(int index, bit fp64, ref logic [63:0] values[$]);
    logic [63:0] max_value;
    logic [63:0] infinity;
    logic [63:0] signaling;
    logic [63:0] negative_nan;
    logic [63:0] min_sub;
    logic [63:0] min_norm;
    logic [63:0] one;
    logic [63:0] quarter_ulp;
    logic [63:0] tiny;
    logic [63:0] big_power;
    logic [63:0] half_ulp_one;
    logic [63:0] large_value;
    logic [63:0] norm_and_half;
    logic [63:0] sign;
    if (fp64) begin
      max_value     = 64'h7FEF_FFFF_FFFF_FFFF;
      infinity      = 64'h7FF0_0000_0000_0000;
      signaling     = 64'h7FF0_0000_0000_0001;
      negative_nan  = 64'hFFF8_0000_0000_0123;
      min_sub       = 64'h0000_0000_0000_0001;
      min_norm      = 64'h0010_0000_0000_0000;
      one           = 64'h3FF0_0000_0000_0000;
      quarter_ulp   = 64'h7C80_0000_0000_0000;
      tiny          = 64'h3C30_0000_0000_0000;
      big_power     = 64'h4340_0000_0000_0000;
      half_ulp_one  = 64'h3CA0_0000_0000_0000;
      large_value         = 64'h7E37_E43C_8800_759C;
      norm_and_half = 64'h0018_0000_0000_0000;
      sign          = 64'h8000_0000_0000_0000;
    end else begin
      max_value     = 64'h7F7F_FFFF;
      infinity      = 64'h7F80_0000;
      signaling     = 64'h7F80_0001;
      negative_nan  = 64'hFFC0_0123;
      min_sub       = 64'h0000_0001;
      min_norm      = 64'h0080_0000;
      one           = 64'h3F80_0000;
      quarter_ulp   = 64'h7280_0000;
      tiny          = 64'h3080_0000;
      big_power     = 64'h4B80_0000;
      half_ulp_one  = 64'h3380_0000;
      large_value         = 64'h7E96_7699;
      norm_and_half = 64'h00C0_0000;
      sign          = 64'h8000_0000;
    end
    values.delete();
    case (index)
      0:  values = '{infinity};
      1:  values = '{infinity, infinity | sign};
      2:  values = '{signaling};
      3:  values = '{negative_nan, one};
      4:  values = '{max_value, max_value};
      5:  values = '{max_value | sign, max_value | sign};
      6:  values = '{max_value, quarter_ulp, quarter_ulp};
      7:  values = '{min_sub, min_sub};
      8:  values = '{one, min_sub, one | sign};
      9:  values = '{sign};
      10: values = '{sign, sign};
      11: values = '{one, one | sign};
      12: values = '{one, tiny, tiny};
      13: values = '{big_power, one, one};
      14: values = '{large_value, one, large_value | sign};
      15: values = '{one, infinity};
      16: values = '{min_norm, min_sub | sign};
      17: values = '{max_value, max_value | sign};
      18: values = '{infinity, one, infinity | sign};
      19: values = '{min_sub | sign, sign};
      20: values = '{max_value, infinity | sign, one};
      21: values = '{norm_and_half, min_norm | sign};
      22: values = '{one, half_ulp_one};
      default: values = '{one, half_ulp_one, half_ulp_one};
    endcase
  endfunction

  // Known answers, so that the reference itself is checked
  task automatic model_self_test();
    logic [63:0]  values[$];
    logic [127:0] pair;
    logic [127:0] expected[int];
    expected[1]  = {64'h7FF8_0000_0000_0000, 64'd0};
    expected[4]  = {64'h7FF0_0000_0000_0000, 64'd0};
    expected[5]  = {64'hFFF0_0000_0000_0000, 64'd0};
    expected[6]  = {64'h7FF0_0000_0000_0000, 64'd0};
    expected[8]  = {64'h0000_0000_0000_0001, 64'd0};
    expected[10] = {64'd0, 64'd0};
    expected[11] = {64'd0, 64'd0};
    expected[12] = {64'h3FF0_0000_0000_0000, 64'h3C40_0000_0000_0000};
    expected[13] = {64'h4340_0000_0000_0001, 64'd0};
    expected[14] = {64'h3FF0_0000_0000_0000, 64'd0};
    expected[22] = {64'h3FF0_0000_0000_0000, 64'h3CA0_0000_0000_0000};
    expected[23] = {64'h3FF0_0000_0000_0001, 64'd0};
    foreach (expected[index]) begin
      special_sequence(index, 1'b1, values);
      pair = 128'd0;
      foreach (values[k])
        pair = lane_update(1'b1, pair[127:64], pair[63:0], values[k]);
      pair = lane_renorm(1'b1, pair[127:64], pair[63:0]);
      if (pair !== expected[index])
        fail($sformatf("reference FP64 sequence %0d: expected %h, computed %h", index, expected[index], pair));
    end
    special_sequence(6, 1'b0, values);
    pair = 128'd0;
    foreach (values[k])
      pair = lane_update(1'b0, pair[127:64], pair[63:0], values[k]);
    if (pair[95:64] !== 32'h7F80_0000 || pair[31:0] !== 32'd0)
      fail($sformatf("reference FP32 overflow in C: computed %h", pair));
    special_sequence(13, 1'b0, values);
    pair = 128'd0;
    foreach (values[k])
      pair = lane_update(1'b0, pair[127:64], pair[63:0], values[k]);
    if (pair[95:64] !== 32'h4B80_0001 || pair[31:0] !== 32'd0)
      fail($sformatf("reference FP32 2^24 + 1 + 1: computed %h", pair));
    if (f32_add(32'h0080_0000, 32'h8000_0001) !== 32'h007F_FFFF)
      fail("reference FP32 subnormal difference");
    if (f32_add(32'h3F80_0000, 32'h3380_0000) !== 32'h3F80_0000 ||
        f32_add(32'h3F80_0001, 32'h3380_0000) !== 32'h3F80_0002)
      fail("reference FP32 ties to even");
  endtask

  // Each row carries one sequence per lane; shorter ones are padded with -0
  task automatic special_job(int job, bit fp64, int base, int rows);
    logic [63:0]  values[$];
    logic [511:0] payload;
    int           length = 3;
    int           index;
    open_ok(job, fp64, base, rows, rows * length);
    for (int r = 0; r < rows; r++)
      for (int step_index = 0; step_index < length; step_index++) begin
        for (int i = 0; i < NUM_WORDS; i++) begin
          index = (r * NUM_WORDS + i) % SPECIAL_SEQUENCES;
          special_sequence(index, fp64, values);
          if (fp64) begin
            payload[64*i +: 64] = (step_index < values.size()) ? values[step_index] : 64'h8000_0000_0000_0000;
          end else begin
            payload[64*i +: 32] = (step_index < values.size()) ? values[step_index][31:0] : 32'h8000_0000;
            special_sequence((index + 7) % SPECIAL_SEQUENCES, fp64, values);
            payload[64*i + 32 +: 32] = (step_index < values.size()) ? values[step_index][31:0] : 32'h8000_0000;
          end
        end
        push_beat(make_header(job, fp64, r, 8'hFF), payload);
      end
    wait_ctb_empty();
  endtask

  // Directed sequences, rotated over the words so that every slice takes
  // every sequence
  task automatic sequence_job(int job, bit fp64, int base);
    logic [63:0]  sequences[$][4];
    logic [511:0] payload;
    int           rows;
    directed_sequences(fp64, sequences);
    rows = sequences.size();
    open_ok(job, fp64, base, rows, 4 * rows);
    for (int k = 0; k < 4; k++)
      for (int r = 0; r < rows; r++) begin
        for (int i = 0; i < NUM_WORDS; i++)
          payload[64*i +: 64] = sequences[(r + i) % rows][k];
        push_beat(make_header(job, fp64, r, 8'hFF), payload);
      end
    wait_ctb_empty();
  endtask

  // Steered random rows, four updates each
  task automatic steered_job(int job, bit fp64, int base, int rows);
    logic [63:0]  words[NUM_WORDS][4];
    logic [511:0] payload[4][$];
    int           order[$];
    open_ok(job, fp64, base, rows, 4 * rows);
    for (int r = 0; r < rows; r++) begin
      logic [511:0] step_payload[4];
      for (int i = 0; i < NUM_WORDS; i++)
        steered_words(fp64, words[i]);
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < NUM_WORDS; i++)
          step_payload[k][64*i +: 64] = words[i][k];
        payload[k].push_back(step_payload[k]);
      end
      order.push_back(r);
    end
    for (int k = 0; k < 4; k++) begin
      order.shuffle();
      foreach (order[n])
        push_beat(make_header(job, fp64, order[n], 8'hFF), payload[k][order[n]]);
    end
    wait_ctb_empty();
  endtask

  task automatic test_special();
    logic [543:0] beats[$];
    res_mode = 0;
    model_self_test();
    special_job(0, 1'b1, 0, 3);
    special_job(1, 1'b0, 8, 3);
    wait_results();

    // Lanes swapped between the two halves of each word
    special_job(2, 1'b0, 16, 6);
    wait_results();

    // Random patterns near the ends of the range
    for (int k = 0; k < 4; k++) begin
      bit fp64;
      fp64 = k[0];
      open_ok(3 + k, fp64, 32 + 16 * k, 16, 64);
      beats.delete();
      for (int pass = 0; pass < 4; pass++)
        for (int r = 0; r < 16; r++)
          beats.push_back({make_header(3 + k, fp64, r, 8'hFF), payload_edge(fp64)});
      beats.shuffle();
      foreach (beats[n])
        push_beat(beats[n][543:512], beats[n][511:0]);
    end
    wait_ctb_empty();
    wait_results();

    // Rare operand classes of the adder, directed and steered
    sequence_job(7, 1'b1, 100);
    steered_job(8, 1'b1, 128, 96);
    wait_results();
  endtask

  // ===========================================================================
  // lifecycle: malformed beats, refused opens, credits and reopened rows
  // ===========================================================================
  task automatic check_counters(string when);
    step(8);
    reg_check(ADDR_DROPPED, model_dropped, 32'hFFFF_FFFF, {"DROPPED ", when});
    reg_check(ADDR_ERROR, error_mask(), 32'hFFFF_FFFF, {"ERROR ", when});
  endtask

  task automatic check_job_registers(int job, string when);
    logic [31:0] data;
    reg_read(ADDR_JOB_COUNT + 12'(4 * job), data);
    if (data[15:0] !== 16'(job_received[job]) || data[31:16] !== 16'(job_expected[job]))
      fail($sformatf("JOB_COUNT[%0d] %s: expected received %0d expected %0d, seen %h",
                     job, when, job_received[job], job_expected[job], data));
    reg_read(ADDR_JOB_STATUS + 12'(4 * job), data);
    if ((job_state[job] == JOB_OPEN && data[1:0] !== 2'd1) ||
        (job_state[job] == JOB_FINISHED && data[1:0] != 2'd2 && data[1:0] != 2'd3) ||
        (job_state[job] == JOB_IDLE && data[1:0] !== 2'd0) ||
        data[2] !== job_fp64[job] || data[3] !== job_error[job] || data[4] !== job_done[job] ||
        data[7:5] !== 3'd0 || data[31:25] !== 7'd0 ||
        data[15:8] !== 8'(job_base[job]) || data[24:16] !== 9'(job_count[job]))
      fail($sformatf("JOB_STATUS[%0d] %s: seen %h (state %0d fmt %0d err %0d base %0d count %0d expected)",
                     job, when, data, job_state[job], job_fp64[job], job_error[job], job_base[job], job_count[job]));
  endtask

  task automatic test_lifecycle();
    int          code;
    longint      start;
    logic [31:0] header;
    res_mode = 0;
    check_counters("after reset");

    // Beats for a job that was never opened
    for (int k = 0; k < 3; k++)
      push_beat(make_header(7, 1'b1, k, 8'hFF), payload_f64(0, 4));
    wait_ctb_empty();
    check_counters("closed job");
    check_job_registers(7, "closed job");

    // Malformed beats of an open job
    open_ok(1, 1'b1, 0, 4, 9);
    header = make_header(1, 1'b1, 0, 8'hFF);
    header[31:16] = 16'd4;
    push_beat(header, payload_f64(0, 4));
    push_beat(make_header(1, 1'b1, 4, 8'hFF), payload_f64(0, 4));
    header = make_header(1, 1'b1, 1, 8'hFF);
    header[7:6] = 2'b01;
    push_beat(header, payload_f64(0, 4));
    header = make_header(1, 1'b1, 2, 8'hFF);
    header[7:6] = 2'b10;
    push_beat(header, payload_f64(0, 4));
    push_beat(make_header(1, 1'b0, 1, 8'hFF), payload_f32(0, 4));
    wait_ctb_empty();
    check_counters("malformed beats");
    check_job_registers(1, "malformed beats");

    // Normal beats finish it; the results carry the error bit
    push_beat(make_header(1, 1'b1, 0, 8'hFF), payload_f64(0, 4));
    push_beat(make_header(1, 1'b1, 1, 8'h5A), payload_f64(0, 4));
    push_beat(make_header(1, 1'b1, 3, 8'h00), payload_f64(0, 4));
    push_beat(make_header(1, 1'b1, 3, 8'hFF), payload_f64(0, 4));
    wait_ctb_empty();
    push_beat(make_header(1, 1'b1, 2, 8'hFF), payload_f64(0, 4));
    wait_ctb_empty();
    wait_results();
    check_counters("finished job");
    check_job_registers(1, "finished job");

    // More than eight dropped beats back to back, then full-rate traffic
    for (int k = 0; k < 12; k++)
      push_beat(make_header(k % 2 ? 1 : 9, 1'b1, k % 4, 8'($urandom())), payload_f64(0, 4));
    open_ok(2, 1'b1, 0, 32, 64);
    for (int k = 0; k < 10; k++) begin
      header = make_header(2, 1'b1, 40 + k, 8'hFF);
      if (k % 2)
        header[31:16] = 16'(8 * k + 3);
      push_beat(header, payload_f64(0, 4));
    end
    wait_ctb_empty();
    check_counters("dropped burst");
    start = cycle;
    begin
      logic [543:0] beats[$];
      fan_in_two(beats, 2, 1'b1, 32, 1'b0);
      for (int k = 0; k < 54; k++)
        push_beat(beats[k][543:512], beats[k][511:0]);
    end
    res_mode = 2;
    wait_ctb_empty();
    if (cycle - start > 54 + 24)
      fail($sformatf("54 beats after the dropped burst took %0d cycles; credits leaked", cycle - start));

    // Refused opens while job 2 is finished and held in the drain
    step(20);
    open_job(2, 1'b1, 64, 4, 4, code);
    open_job(3, 1'b1, 16, 32, 4, code);
    open_job(3, 1'b1, 31, 1, 4, code);
    open_ok(3, 1'b1, 32, 16, 16);
    open_job(4, 1'b1, 40, 1, 4, code);
    open_job(3, 1'b1, 100, 4, 4, code);
    open_job(4, 1'b1, 100, 0, 4, code);
    open_job(4, 1'b1, 250, 7, 4, code);
    open_job(4, 1'b1, 100, 4, 0, code);
    open_ok(4, 1'b1, 240, 16, 1);
    check_job_registers(2, "held in drain");
    check_job_registers(3, "open");

    // Drained rows reopened at once, last drained row first
    res_mode = 0;
    open_soon(5, 1'b1, 0, 32, 3);
    push_beat(make_header(5, 1'b1, 31, 8'h81), payload_f64(0, 4));
    push_beat(make_header(5, 1'b1, 30, 8'h3C), payload_f64(0, 4));
    push_beat(make_header(5, 1'b1, 0, 8'hFF), payload_f64(0, 4));
    push_beat(make_header(4, 1'b1, 0, 8'hFF), payload_f64(0, 4));
    for (int r = 0; r < 16; r++)
      push_beat(make_header(3, 1'b1, r, 8'hFF), payload_f64(0, 4));
    wait_ctb_empty();
    wait_results();
    check_counters("end");
    step(8);
    reg_check(ADDR_DONE, done_mask(), 32'hFFFF_FFFF, "DONE");
  endtask

  // ===========================================================================
  // registers: every register, strobes, unmapped addresses, DONE and irq
  // ===========================================================================
  task automatic check_irq(string when);
    logic expected;
    step(8);
    expected = |(done_mask() & model_irq_enable);
    if (irq !== expected)
      fail($sformatf("irq %s: expected %b, seen %b", when, expected, irq));
  endtask

  // A DONE write whose AW and W handshakes share clk_reg edge 0 clears its
  // bits at edge 2, the first edge at which its B handshake can complete
  // (Interface Specification, section 5.1). A DONE read with its AR handshake
  // at edge read_edge returns the bit set when read_edge is below 2, and irq
  // falls after edge 3. The plusarg done_clear_edge moves the expected edge.
  task automatic done_clear_case(int job, int read_edge);
    int          clear_edge = 2;
    bit          aw_done    = 1'b0;
    bit          ar_done    = 1'b0;
    int          b_edge     = -1;
    int          r_edge     = -1;
    bit          fire_write;
    bit          fire_ar;
    bit          fire_b;
    bit          fire_r;
    logic [31:0] data;
    logic        irq_before;
    void'($value$plusargs("done_clear_edge=%d", clear_edge));
    axi_acquire();
    reg_edge();
    axi_awaddr  = ADDR_DONE;
    axi_awvalid = 1'b1;
    axi_wdata   = 32'd1 << job;
    axi_wstrb   = 4'hF;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b1;
    axi_araddr  = ADDR_DONE;
    axi_rready  = 1'b1;

    // The port's outputs come from clk_reg flops, so the values seen just
    // after an edge are those that the next edge samples.
    for (int edge_index = 0; edge_index < 8; edge_index++) begin
      axi_arvalid = !ar_done && edge_index >= read_edge;
      fire_write  = axi_awvalid && axi_awready === 1'b1 && axi_wvalid && axi_wready === 1'b1;
      fire_ar     = axi_arvalid && axi_arready === 1'b1;
      fire_b      = aw_done && axi_bvalid === 1'b1;
      fire_r      = ar_done && axi_rvalid === 1'b1;
      data        = axi_rdata;
      irq_before  = irq;
      if (edge_index == 0 && !fire_write)
        fail("DONE clear case: the port did not take AW and W at the first edge");
      if (irq_before !== (edge_index <= clear_edge + 1))
        fail($sformatf("DONE clear of job %0d: irq %b before clk_reg edge %0d, expected %b", job, irq_before,
                       edge_index, edge_index <= clear_edge + 1));
      reg_edge();
      if (fire_write) begin
        aw_done     = 1'b1;
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_wait_b  = 1'b1;
      end
      if (fire_ar) begin
        ar_done     = 1'b1;
        axi_arvalid = 1'b0;
        axi_wait_r  = 1'b1;
      end
      if (fire_b && b_edge < 0) begin
        b_edge      = edge_index;
        axi_bready  = 1'b0;
        axi_wait_b  = 1'b0;
      end
      if (fire_r && r_edge < 0) begin
        r_edge      = edge_index;
        axi_rready  = 1'b0;
        axi_wait_r  = 1'b0;
        if (data[job] !== (read_edge < clear_edge))
          fail($sformatf("DONE read with AR at clk_reg edge %0d of a clear of job %0d: bit %b, expected %b",
                         read_edge, job, data[job], read_edge < clear_edge));
      end
    end
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
    if (b_edge != clear_edge)
      fail($sformatf("DONE clear of job %0d: B handshake at clk_reg edge %0d, expected %0d", job, b_edge, clear_edge));
    if (r_edge < 0)
      fail($sformatf("DONE read with AR at clk_reg edge %0d got no response", read_edge));
    job_done[job] = 1'b0;
    axi_lock = 1'b0;
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    logic [11:0] unmapped[$];
    res_mode = 0;

    // Reset values
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS");
    reg_check(ADDR_BIST_CONTROL, 32'd0, 32'hFFFF_FFFF, "BIST_CONTROL");
    reg_check(ADDR_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, "BIST_FAIL");
    reg_check(ADDR_JOB_BASE, 32'd0, 32'hFFFF_FFFF, "JOB_BASE");
    reg_check(ADDR_JOB_EXPECT, 32'd0, 32'hFFFF_FFFF, "JOB_EXPECT");
    reg_check(ADDR_JOB_OPEN, 32'd0, 32'hFFFF_FFFF, "JOB_OPEN");
    reg_check(ADDR_OPEN_RESULT, 32'd0, 32'hFFFF_FFFF, "OPEN_RESULT");
    reg_check(ADDR_DONE, 32'd0, 32'hFFFF_FFFF, "DONE");
    reg_check(ADDR_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "IRQ_ENABLE");
    reg_check(ADDR_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR");
    reg_check(ADDR_DROPPED, 32'd0, 32'hFFFF_FFFF, "DROPPED");
    for (int j = 0; j < NUM_JOBS; j++) begin
      reg_check(ADDR_JOB_STATUS + 12'(4 * j), 32'd0, 32'hFFFF_FFFF, "JOB_STATUS");
      reg_check(ADDR_JOB_COUNT + 12'(4 * j), 32'd0, 32'hFFFF_FFFF, "JOB_COUNT");
    end

    // Byte strobes of the read-write registers
    reg_write(ADDR_JOB_BASE, 32'hFFFF_FFFF);
    reg_check(ADDR_JOB_BASE, 32'h01FF_00FF, 32'hFFFF_FFFF, "JOB_BASE all ones");
    reg_write(ADDR_JOB_BASE, 32'h0000_0000, 4'b0100);
    reg_check(ADDR_JOB_BASE, 32'h0100_00FF, 32'hFFFF_FFFF, "JOB_BASE byte 2");
    reg_write(ADDR_JOB_BASE, 32'h0000_0012, 4'b0001);
    reg_check(ADDR_JOB_BASE, 32'h0100_0012, 32'hFFFF_FFFF, "JOB_BASE byte 0");
    reg_write(ADDR_JOB_BASE, 32'h0000_0000, 4'b1000);
    reg_check(ADDR_JOB_BASE, 32'h0000_0012, 32'hFFFF_FFFF, "JOB_BASE byte 3");
    reg_write(ADDR_JOB_EXPECT, 32'hFFFF_A5C3);
    reg_write(ADDR_JOB_EXPECT, 32'h0000_7E00, 4'b0010);
    reg_check(ADDR_JOB_EXPECT, 32'h0000_7EC3, 32'hFFFF_FFFF, "JOB_EXPECT");
    reg_write(ADDR_JOB_EXPECT, 32'h0000_1111, 4'b0001);
    reg_check(ADDR_JOB_EXPECT, 32'h0000_7E11, 32'hFFFF_FFFF, "JOB_EXPECT byte 0");
    reg_write(ADDR_IRQ_ENABLE, 32'h1234_5678);
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1010);
    reg_check(ADDR_IRQ_ENABLE, 32'hFF34_FF78, 32'hFFFF_FFFF, "IRQ_ENABLE");
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0000, 4'b0000);
    reg_check(ADDR_IRQ_ENABLE, 32'hFF34_FF78, 32'hFFFF_FFFF, "IRQ_ENABLE no strobe");
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0000);

    // Address bits 1:0 are ignored
    reg_check(12'h002, ID_VALUE, 32'hFFFF_FFFF, "ID at byte 2");
    reg_write(ADDR_JOB_EXPECT + 12'h3, 32'h0000_0055);
    reg_check(ADDR_JOB_EXPECT + 12'h1, 32'h0000_0055, 32'hFFFF_FFFF, "JOB_EXPECT at byte 1");

    // Write channel ahead of the address, and slow response ready
    axi_write(ADDR_JOB_EXPECT, 32'h0000_0042, 4'hF, response, completed, 3, 2);
    if (!completed || response !== RESP_OKAY)
      fail("write with late data and slow bready failed");
    model_job_expect = 32'h42;
    axi_read(ADDR_JOB_EXPECT, data, response, completed, 3);
    if (!completed || response !== RESP_OKAY || data[15:0] !== 16'h0042)
      fail($sformatf("read with slow rready: %h", data));

    // A command with no byte 0 strobe does nothing
    reg_write(ADDR_JOB_BASE, {7'd0, 9'd4, 8'd0, 8'd40});
    reg_write(ADDR_JOB_EXPECT, 32'd4);
    reg_write(ADDR_JOB_OPEN, 32'h0000_0103, 4'b1110);
    reg_check(ADDR_JOB_STATUS + 12'(4 * 3), 32'd0, 32'hFFFF_FFFF, "JOB_STATUS after open without strobe");
    reg_check(ADDR_OPEN_RESULT, 32'd0, 32'hFFFF_FFFF, "OPEN_RESULT after open without strobe");

    // Unmapped addresses: error, zero data, no effect
    unmapped = '{12'h030, 12'h07C, 12'h0FC, 12'h200, 12'h204, 12'h7F0, 12'hFFC};
    foreach (unmapped[k]) begin
      reg_read(unmapped[k], data, RESP_SLVERR);
      if (data !== 32'd0)
        fail($sformatf("unmapped read %h returned %h", unmapped[k], data));
      reg_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    reg_check(ADDR_JOB_BASE, model_job_base, 32'hFFFF_FFFF, "JOB_BASE after unmapped writes");
    reg_check(ADDR_JOB_EXPECT, model_job_expect, 32'hFFFF_FFFF, "JOB_EXPECT after unmapped writes");
    reg_check(ADDR_IRQ_ENABLE, model_irq_enable, 32'hFFFF_FFFF, "IRQ_ENABLE after unmapped writes");
    reg_check(ADDR_DONE, 32'd0, 32'hFFFF_FFFF, "DONE after unmapped writes");

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_DROPPED, 32'hFFFF_FFFF);
    reg_write(ADDR_JOB_STATUS + 12'h8, 32'hFFFF_FFFF);
    reg_write(ADDR_JOB_COUNT + 12'h8, 32'hFFFF_FFFF);
    reg_write(ADDR_OPEN_RESULT, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_OPEN_RESULT, 32'd0, 32'hFFFF_FFFF, "OPEN_RESULT after write");
    reg_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after write");
    reg_check(ADDR_JOB_COUNT + 12'h8, 32'd0, 32'hFFFF_FFFF, "JOB_COUNT[2] after write");
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    reg_check(ADDR_DROPPED, 32'd0, 32'hFFFF_FFFF, "DROPPED after write");
    reg_check(ADDR_JOB_STATUS + 12'h8, 32'd0, 32'hFFFF_FFFF, "JOB_STATUS[2] after write");

    // Jobs that finish in each byte of DONE
    begin
      int jobs_used[4] = '{0, 9, 18, 31};
      foreach (jobs_used[k]) begin
        open_ok(jobs_used[k], k[0], 16 * k, 2, 2);
        check_job_registers(jobs_used[k], "open");
        reg_check(ADDR_OPEN_RESULT, {1'b1, 18'd0, 5'(jobs_used[k]), 8'd0}, 32'hFFFF_FFFF, "OPEN_RESULT");
        push_beat(make_header(jobs_used[k], k[0], 0, 8'hFF), k[0] ? payload_f64(-4, 4) : payload_f32(-4, 4));
        push_beat(make_header(jobs_used[k], k[0], 1, 8'hFF), k[0] ? payload_f64(-4, 4) : payload_f32(-4, 4));
      end
      wait_ctb_empty();
      wait_results();
      step(10);
      reg_check(ADDR_DONE, done_mask(), 32'hFFFF_FFFF, "DONE after four jobs");
      foreach (jobs_used[k])
        check_job_registers(jobs_used[k], "done");
      check_irq("with no enable");
      reg_write(ADDR_IRQ_ENABLE, 32'h0004_0000);
      check_irq("enabled on job 18");
      reg_write(ADDR_IRQ_ENABLE, 32'h0000_0000);
      check_irq("disabled");
      reg_write(ADDR_IRQ_ENABLE, 32'h8000_0200);
      check_irq("enabled on jobs 9 and 31");

      // DONE clears per byte strobe, writes of 0 keep it
      reg_write(ADDR_DONE, 32'h0000_0000);
      reg_check(ADDR_DONE, done_mask(), 32'hFFFF_FFFF, "DONE after writing 0");
      reg_write(ADDR_DONE, 32'hFFFF_FFFF, 4'b0001);
      reg_check(ADDR_DONE, done_mask(), 32'hFFFF_FFFF, "DONE after clearing byte 0");
      reg_write(ADDR_DONE, 32'h0000_0200, 4'b1101);
      reg_check(ADDR_DONE, done_mask(), 32'hFFFF_FFFF, "DONE after clearing without its strobe");
      check_irq("with job 9 and 31 done");
      reg_write(ADDR_DONE, 32'h0000_0200, 4'b0010);
      reg_check(ADDR_DONE, done_mask(), 32'hFFFF_FFFF, "DONE after clearing job 9");
      check_irq("with job 31 done");
      reg_write(ADDR_DONE, 32'h8000_0000, 4'b1000);
      check_irq("with none enabled done");
      reg_check(ADDR_DONE, done_mask(), 32'hFFFF_FFFF, "DONE after clearing job 31");

      // An accepted open clears DONE
      reg_write(ADDR_IRQ_ENABLE, 32'h0004_0000);
      check_irq("job 18 again");
      open_ok(18, 1'b0, 100, 1, 1);
      check_irq("after reopening job 18");
      reg_check(ADDR_DONE, done_mask(), 32'hFFFF_FFFF, "DONE after reopening job 18");
      push_beat(make_header(18, 1'b0, 0, 8'hFF), payload_f32(-4, 4));
      wait_ctb_empty();
      wait_results();
      check_irq("job 18 done again");
    end

    // A read in the same cycle as a write
    fork
      reg_write(ADDR_JOB_EXPECT, 32'h0000_1234);
      reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read beside a write");
    join
    reg_check(ADDR_JOB_EXPECT, 32'h0000_1234, 32'hFFFF_FFFF, "JOB_EXPECT");
    reg_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS at end");

    // DONE clear against a new done of the same job, with the last results
    // beat let go at each clk edge around the clear. A done after the clear
    // stays set, one before it is cleared, and a done in the clear's own
    // cycle stays set, so the outcome never goes back from set to clear.
    begin
      int  seen_clear = 0;
      int  seen_set   = 0;
      bit  previous   = 1'b0;
      for (int offset = 0; offset < 12; offset++) begin
        logic [31:0] done;
        res_mode = 2;
        open_soon(12, 1'b1, 40, 1, 1);
        push_beat(make_header(12, 1'b1, 0, 8'hFF), payload_f64(-4, 4));
        wait_ctb_empty();
        while (res_valid !== 1'b1)
          step();
        res_mode = 3;
        step(2);
        while (res_valid !== 1'b1)
          step();
        fork
          reg_write(ADDR_DONE, 32'h0000_1000);
          begin
            wait (axi_wvalid === 1'b1);
            wait (axi_wvalid === 1'b0);
            step(offset);
            res_mode = 3;
          end
        join
        wait_results();
        step(4);
        reg_read(ADDR_DONE, done);
        job_done[12] = done[12];
        if (done[12])
          seen_set++;
        else
          seen_clear++;
        if (previous && !done[12])
          fail($sformatf("DONE[12] cleared with the last beat %0d edges after the clear, though set at an earlier edge", offset));
        previous = done[12];
      end
      if (seen_set == 0 || seen_clear == 0)
        fail($sformatf("DONE clear sweep did not cross the done (%0d set, %0d cleared)", seen_set, seen_clear));
      res_mode = 0;
      reg_write(ADDR_DONE, 32'h0000_1000);
    end

    // The clk_reg edge at which a DONE clear acts, seen by reads accepted at
    // each edge from the write's handshake on and by irq
    for (int k = 0; k < 4; k++) begin
      open_ok(20 + k, 1'b1, 120 + k, 1, 1);
      push_beat(make_header(20 + k, 1'b1, 0, 8'hFF), payload_f64(-4, 4));
    end
    wait_ctb_empty();
    wait_results();
    for (int k = 0; k < 4; k++) begin
      reg_write(ADDR_IRQ_ENABLE, 32'd1 << (20 + k));
      check_irq($sformatf("before the timed DONE clear of job %0d", 20 + k));
      done_clear_case(20 + k, k);
      check_irq($sformatf("after the timed DONE clear of job %0d", 20 + k));
    end
    reg_write(ADDR_IRQ_ENABLE, 32'd0);
    reg_check(ADDR_DONE, done_mask(), 32'hFFFF_FFFF, "DONE after the timed clears");

    // JOB_OPEN takes its format from byte 1 with only the byte 0 strobe
    reg_write(ADDR_JOB_BASE, {7'd0, 9'd2, 8'd0, 8'd200});
    reg_write(ADDR_JOB_EXPECT, 32'd2);
    reg_write(ADDR_JOB_OPEN, 32'h0000_0105, 4'b0001);
    model_open(5, 1'b1, 200, 2, 2);
    reg_check(ADDR_OPEN_RESULT, 32'h8000_0500, 32'hFFFF_FFFF, "OPEN_RESULT after open with byte 0 strobe");
    check_job_registers(5, "opened with byte 0 strobe");
    push_beat(make_header(5, 1'b1, 0, 8'hFF), payload_f64(-4, 4));
    push_beat(make_header(5, 1'b1, 1, 8'hFF), payload_f64(-4, 4));
    wait_ctb_empty();
    wait_results();
  endtask

  // ===========================================================================
  // backpressure: results held back until every queue fills
  // ===========================================================================
  task automatic test_backpressure();
    longint start;
    logic [543:0] beats[$];
    res_mode = 2;

    // Three jobs finish while results are held
    for (int k = 0; k < 3; k++)
      run_simple_job(k, k != 1, 32 * k, 32);
    wait_ctb_empty();
    step(100);
    if (res_valid !== 1'b1)
      fail("no results beat offered while held back");

    // A same-row stream runs the credits out
    open_ok(3, 1'b1, 200, 1, 40);
    ctb_ready_seen_low = 1'b0;
    start = cycle;
    for (int k = 0; k < 40; k++)
      push_beat(make_header(3, 1'b1, 0, 8'hFF), payload_f64(-6, 6));
    while (ctb_queue.size() > 20)
      step();
    if (!ctb_ready_seen_low)
      fail("ctb_ready never fell with a same-row stream queued");
    run_simple_job(4, 1'b1, 128, 16);
    wait_ctb_empty();
    if (cycle - start < 8 * 24)
      fail($sformatf("same-row stream of 40 took only %0d cycles", cycle - start));
    step(200);

    // Release slowly, then at full rate
    res_mode    = 1;
    res_percent = 20;
    step(400);
    res_percent = 70;
    for (int k = 0; k < 3; k++)
      run_simple_job(5 + k, k == 2, 32 * k, 32);
    step(200);
    res_mode = 2;
    step(300);
    res_mode = 1;
    res_percent = 50;
    wait_ctb_empty();
    wait_results();
    res_mode = 0;
    wait_results();
  endtask

  // ===========================================================================
  // resets: each reset alone in mid-traffic, joint reset, resets in a transfer
  // ===========================================================================
  task automatic start_traffic(int first_job);
    for (int k = 0; k < 4; k++)
      run_simple_job(first_job + k, k != 2, 64 * k, 24);
  endtask

  task automatic check_register_block(string when);
    reg_check(ADDR_JOB_BASE, model_job_base, 32'hFFFF_FFFF, {"JOB_BASE ", when});
    reg_check(ADDR_JOB_EXPECT, model_job_expect, 32'hFFFF_FFFF, {"JOB_EXPECT ", when});
    reg_check(ADDR_IRQ_ENABLE, model_irq_enable, 32'hFFFF_FFFF, {"IRQ_ENABLE ", when});
  endtask

  task automatic check_core_cleared(string when);
    reg_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, {"STATUS ", when});
    reg_check(ADDR_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, {"BIST_FAIL ", when});
    reg_check(ADDR_DONE, 32'd0, 32'hFFFF_FFFF, {"DONE ", when});
    reg_check(ADDR_ERROR, 32'd0, 32'hFFFF_FFFF, {"ERROR ", when});
    reg_check(ADDR_OPEN_RESULT, 32'd0, 32'hFFFF_FFFF, {"OPEN_RESULT ", when});
    for (int j = 0; j < NUM_JOBS; j += 5) begin
      reg_check(ADDR_JOB_STATUS + 12'(4 * j), 32'd0, 32'hFFFF_FFFF, {"JOB_STATUS ", when});
      reg_check(ADDR_JOB_COUNT + 12'(4 * j), 32'd0, 32'hFFFF_FFFF, {"JOB_COUNT ", when});
    end
  endtask

  // JOB_OPEN write with a reset asserted a given number of cycles into it
  task automatic open_under_reset(bit core, int delay, int job);
    bit          completed;
    bit          handshake_before;
    bit          response_before;
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] result;
    longint      completed_cycle;
    reg_write(ADDR_JOB_BASE, {7'd0, 9'd1, 8'd0, 8'(job * 4)});
    reg_write(ADDR_JOB_EXPECT, 32'd1);
    completed_cycle  = -1;
    handshake_before = 1'b0;
    response_before  = 1'b0;
    fork
      begin
        axi_write(ADDR_JOB_OPEN, {23'd0, 1'b1, 3'd0, 5'(job)}, 4'hF, response, completed);
        if (completed)
          completed_cycle = cycle;
      end
      begin
        wait (axi_awvalid === 1'b1);
        repeat (delay) @(posedge clk);
        #(DRIVE + 0.005);
        handshake_before = !axi_awvalid && !axi_wvalid;
        response_before  = completed_cycle >= 0;
        if (core)
          core_reset();
        else
          reg_reset();
      end
    join
    if (core) begin
      if (!completed)
        fail($sformatf("JOB_OPEN with a core reset %0d cycles into it got no response", delay));
      wait_ready();
    end
    step(4);
    reg_read(ADDR_JOB_STATUS + 12'(4 * job), data);
    reg_read(ADDR_OPEN_RESULT, result);
    if (data[1:0] == 2'd1) begin
      if (!core && !handshake_before)
        fail($sformatf("job %0d opened though its write had no handshake before the register reset (cycle %0d)", job, delay));
      if (core && (response_before || response !== RESP_OKAY))
        fail($sformatf("job %0d open after a core reset %0d cycles into its write (response %b, before reset %0d)",
                       job, delay, response, response_before));
      if (result !== {1'b1, 18'd0, 5'(job), 8'd0})
        fail($sformatf("OPEN_RESULT %h after an open under reset at cycle %0d (acted twice?)", result, delay));
      if (data[15:8] !== 8'(job * 4) || data[24:16] !== 9'd1)
        fail($sformatf("JOB_STATUS[%0d] %h after an open under reset at cycle %0d: base or count not as written",
                       job, data, delay));
      reg_read(ADDR_JOB_COUNT + 12'(4 * job), data);
      if (data !== 32'h0001_0000)
        fail($sformatf("JOB_COUNT[%0d] %h after an open under reset at cycle %0d", job, data, delay));
      model_open(job, 1'b1, job * 4, 1, 1);
      model_open_valid  = 1'b1;
      model_open_result = result;
      push_beat(make_header(job, 1'b1, 0, 8'hFF), payload_f64(-4, 4));
      wait_ctb_empty();
    end else if (data[1:0] != 2'd0) begin
      fail($sformatf("JOB_STATUS[%0d] %h after an open under reset at cycle %0d", job, data, delay));
    end else begin
      if (!core && response_before)
        fail($sformatf("job %0d not open though its write completed before the register reset (cycle %0d)", job, delay));
      if (core && result !== 32'd0)
        fail($sformatf("OPEN_RESULT %h after an open lost in a core reset at cycle %0d", result, delay));
      if (core && completed && response !== RESP_OKAY && response !== RESP_SLVERR)
        fail($sformatf("JOB_OPEN response %b after a core reset", response));
    end
    if (core && completed && response === RESP_SLVERR && data[1:0] != 2'd0)
      fail("JOB_OPEN answered SLVERR but the job is open");
  endtask

  // TAP reset without tck
  task automatic trst_without_tck();
    bit unused;

    // BYPASS in Shift-DR holding a 1, tck stopped
    tap_reset();
    tap_ir(IR_BYPASS);
    tap_moves("100");
    tap_cycle(1'b0, 1'b1, unused);
    #(TCK_HALF);
    if (tdo !== 1'b1)
      fail($sformatf("tdo %b in Shift-DR after a 1 was shifted into BYPASS", tdo));

    // trst_n alone, clk running
    trst_n = 1'b0;
    step(2);
    if (tdo !== 1'b0)
      fail($sformatf("tdo %b two clk cycles after trst_n fell, tck stopped in Shift-DR", tdo));
    step(20);
    if (tdo !== 1'b0)
      fail($sformatf("tdo %b after trst_n held low for two tck periods without tck", tdo));
    trst_n = 1'b1;
    #(TCK_HALF);

    // No TMS reset sequence. TMS is low on the first two edges, which hold
    // Test-Logic-Reset after a release, and IDCODE must be selected.
    repeat (2) begin
      tap_cycle(1'b0, 1'b0, unused);
      if (tdo !== 1'b0)
        fail("tdo not low in the first tck cycles after a trst_n without tck");
    end
    tap_check_idcode("after a trst_n without tck, with no TMS reset");
  endtask

  // AXI handshake outputs change only at clk_reg edges
  // The register reset's gating at its assertion is the one exception. A
  // change between edges can complete a handshake on one side only.
  realtime reg_reset_fall = -1.0;

  always @(negedge rst_reg_n)
    reg_reset_fall = $realtime;

  always @(axi_awready or axi_wready or axi_arready or axi_bvalid or axi_rvalid) begin
    realtime changed;
    changed = $realtime;
    #(0.001);
    if (changed > 1.0 && changed != reg_reset_fall && !(changed == last_clk_edge && sampled_phase))
      fail($sformatf("AXI handshake output changed %0.3f ns after a clk edge, not at a clk_reg edge (awready %b wready %b arready %b bvalid %b rvalid %b)",
                     changed - last_clk_edge, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
  end

  // Core reset against a late master
  // The master's flops see the AXI outputs 600 ps late, within the 960 ps
  // output budget. It presents a write of IRQ_ENABLE and a read of ID after
  // a clk_reg edge, and rst_n falls a lead time before the next clk_reg edge
  // (edge 1) for six clk_reg cycles. Each transfer must be taken on both
  // sides or on neither, and answered once.
  localparam realtime MASTER_LAG   = 0.6;
  localparam int      LATE_EDGES   = 200;
  localparam realtime LATE_LEADS[7] = '{0.05, 0.3, 0.55, 0.8, 1.5, 2.4, 3.5};

  task automatic late_master_transfer(realtime lead, logic [31:0] value);
    realtime     period;
    realtime     start;
    bit          aw_done = 1'b0;
    bit          w_done  = 1'b0;
    bit          ar_done = 1'b0;
    bit          b_done  = 1'b0;
    bit          r_done  = 1'b0;
    bit          seen_awready;
    bit          seen_wready;
    bit          seen_arready;
    bit          seen_bvalid;
    bit          seen_rvalid;
    logic [1:0]  seen_bresp;
    logic [33:0] seen_read;
    int          edges      = 0;
    int          write_edge = -1;
    int          read_edge  = -1;
    reg_write(ADDR_IRQ_ENABLE, 32'd0);
    axi_acquire();
    @(posedge clk);
    start = $realtime;
    @(posedge clk);
    period = $realtime - start;
    reg_edge();
    fork
      begin
        #(6.0 * period - DRIVE - lead);
        rst_n = 1'b0;
        ctb_queue.delete();
        model_core_reset();
        #(12.0 * period);
        rst_n = 1'b1;
      end
      begin
        reg_edge();
        reg_edge();
        axi_awaddr  = ADDR_IRQ_ENABLE;
        axi_awvalid = 1'b1;
        axi_wdata   = value;
        axi_wstrb   = 4'hF;
        axi_wvalid  = 1'b1;
        axi_bready  = 1'b1;
        axi_araddr  = ADDR_ID;
        axi_arvalid = 1'b1;
        axi_rready  = 1'b1;
        while (!(b_done && r_done) && edges < LATE_EDGES) begin
          #(2.0 * period - DRIVE - MASTER_LAG);
          seen_awready = axi_awready === 1'b1;
          seen_wready  = axi_wready === 1'b1;
          seen_arready = axi_arready === 1'b1;
          seen_bvalid  = axi_bvalid === 1'b1;
          seen_rvalid  = axi_rvalid === 1'b1;
          seen_bresp   = axi_bresp;
          seen_read    = {axi_rresp, axi_rdata};
          @(posedge clk);
          #(DRIVE);
          edges++;

          // Responses at this edge
          if (seen_bvalid && !b_done) begin
            if (!(aw_done && w_done))
              fail($sformatf("rst_n %0.0f ps before a clk_reg edge: B response for a write the master has not seen taken",
                             lead * 1000.0));
            else if (seen_bresp !== RESP_OKAY)
              fail($sformatf("rst_n %0.0f ps before a clk_reg edge: IRQ_ENABLE write answered %b", lead * 1000.0, seen_bresp));
            b_done     = 1'b1;
            axi_bready = 1'b0;
            axi_wait_b = 1'b0;
          end
          if (seen_rvalid && !r_done) begin
            if (!ar_done)
              fail($sformatf("rst_n %0.0f ps before a clk_reg edge: R response for a read the master has not seen taken",
                             lead * 1000.0));
            else if (seen_read !== {RESP_OKAY, ID_VALUE})
              fail($sformatf("rst_n %0.0f ps before a clk_reg edge: ID read returned %b %h", lead * 1000.0,
                             seen_read[33:32], seen_read[31:0]));
            r_done     = 1'b1;
            axi_rready = 1'b0;
            axi_wait_r = 1'b0;
          end

          // Handshakes at this edge, as the master sees them
          if (axi_awvalid && seen_awready) begin
            aw_done     = 1'b1;
            axi_awvalid = 1'b0;
          end
          if (axi_wvalid && seen_wready) begin
            w_done     = 1'b1;
            axi_wvalid = 1'b0;
          end
          if (aw_done && w_done && write_edge < 0) begin
            write_edge = edges;
            axi_wait_b = 1'b1;
          end
          if (axi_arvalid && seen_arready) begin
            ar_done     = 1'b1;
            axi_arvalid = 1'b0;
            axi_wait_r  = 1'b1;
            read_edge   = edges;
          end
        end
        if (!b_done || !r_done)
          fail($sformatf("rst_n %0.0f ps before a clk_reg edge: after %0d clk_reg edges the master has aw %0d w %0d b %0d ar %0d r %0d",
                         lead * 1000.0, edges, aw_done, w_done, b_done, ar_done, r_done));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_arvalid = 1'b0;
        axi_bready  = 1'b0;
        axi_rready  = 1'b0;
        axi_wait_b  = 1'b0;
        axi_wait_r  = 1'b0;
      end
    join
    axi_lock = 1'b0;
    $display("rst_n %0.0f ps before clk_reg edge 1: write taken at edge %0d, read at edge %0d", lead * 1000.0,
             write_edge, read_edge);
    wait_ready();
    model_irq_enable = value;
    reg_check(ADDR_IRQ_ENABLE, value, 32'hFFFF_FFFF, "IRQ_ENABLE written by the late master");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    bit          unused;
    res_mode = 1;
    res_percent = 60;

    // Core reset alone in mid-traffic
    reg_write(ADDR_IRQ_ENABLE, 32'hF0F0_0F0F);
    start_traffic(0);
    step(40 + $urandom_range(40));
    core_reset();
    fork
      begin
        push_beat(make_header(5, 1'b1, 0, 8'hFF), payload_f64(0, 2));
        wait_ctb_empty();
      end
      begin
        axi_read(ADDR_STATUS, data, response, completed);
        if (!completed || data !== 32'h1)
          fail($sformatf("STATUS read issued as the core reset ended: %h", data));
      end
    join
    wait_ready();
    check_counters("after core reset");
    check_register_block("after core reset");
    check_core_cleared("after core reset");
    check_irq("after core reset");
    start_traffic(0);
    wait_ctb_empty();
    wait_results();

    // Register reset alone in mid-traffic, with a read in flight
    start_traffic(8);
    step(30);
    fork
      begin
        axi_read(ADDR_JOB_COUNT, data, response, completed, 6);
        if (completed)
          $display("note: read completed before the register reset");
      end
      begin
        step(3);
        reg_reset();
        begin
          logic [31:0] value;
          value = {7'd0, 9'd7, 8'd0, 8'd99};
          reg_write(ADDR_JOB_BASE, value);
        end
      end
    join
    reg_check(ADDR_JOB_BASE, 32'h0007_0063, 32'hFFFF_FFFF, "JOB_BASE written as the register reset ended");
    reg_check(ADDR_JOB_EXPECT, 32'd0, 32'hFFFF_FFFF, "JOB_EXPECT after register reset");
    reg_check(ADDR_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "IRQ_ENABLE after register reset");
    check_irq("after register reset");
    wait_ctb_empty();
    wait_results();
    for (int k = 0; k < 4; k++)
      check_job_registers(8 + k, "after register reset");
    reg_check(ADDR_DONE, done_mask(), 32'hFFFF_FFFF, "DONE after register reset");

    // Test reset alone in mid-traffic, IDCODE read at once
    tap_reset();
    tap_ir(IR_BYPASS);
    start_traffic(12);
    step(20);
    trst_n = 1'b0;
    repeat (2) begin
      tap_cycle(1'b0, 1'b0, unused);
      if (tdo !== 1'b0)
        fail("tdo not low in test reset");
    end
    trst_n = 1'b1;

    // The release passes a two-flop synchronizer on tck, so the access
    // opens with two Test-Logic-Reset cycles, which hold the state either way
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_check_idcode("at once after trst_n");
    tap_ir(IR_IDCODE);
    tap_check_idcode("after loading IDCODE");

    // Test reset in the middle of a BYPASS shift. The release passes the
    // two-flop synchronizer, so the first two tck edges after it still hold
    // Test-Logic-Reset whatever TMS is, and the access that follows opens
    // from there.
    tap_ir(IR_BYPASS);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b1, unused);
    trst_n = 1'b0;
    repeat (2)
      tap_cycle(1'b0, 1'b1, unused);
    trst_n = 1'b1;
    tap_cycle(1'b0, 1'b1, unused);
    if (tdo !== 1'b0)
      fail("tdo not low in the first tck cycle after trst_n");
    tap_cycle(1'b1, 1'b1, unused);
    if (tdo !== 1'b0)
      fail("tdo not low in the second tck cycle after trst_n");
    tap_check_idcode("in the third tck cycle after trst_n");
    wait_ctb_empty();
    wait_results();
    trst_without_tck();

    // Both resets together
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_FFFF);
    start_traffic(16);
    step(50);
    joint_reset();
    wait_ready();
    check_register_block("after joint reset");
    check_core_cleared("after joint reset");
    check_counters("after joint reset");

    // Both resets while a write response waits for bready: the response is
    // not given after the release, and the port takes a new access
    begin
      bit b_seen = 1'b0;
      fork
        axi_write(ADDR_IRQ_ENABLE, 32'h0F0F_0000, 4'hF, response, completed, 0, 40);
        begin
          while (axi_bvalid !== 1'b1)
            step();
          b_seen = 1'b1;
          step(2);
          joint_reset();
        end
      join
      if (!b_seen || completed)
        fail($sformatf("write response under a joint reset: seen %0d, completed %0d", b_seen, completed));
      wait_ready();
      step(8);
      if (axi_bvalid !== 1'b0)
        fail("write response given after a joint reset");
      check_register_block("after a joint reset with a response waiting");
      check_core_cleared("after a joint reset with a response waiting");
    end

    // Register reset and core reset in each cycle of a register transfer
    for (int delay = 0; delay < 12; delay++)
      open_under_reset(1'b0, delay, delay);
    wait_results();
    core_reset();
    wait_ready();
    for (int delay = 0; delay < 12; delay++)
      open_under_reset(1'b1, delay, 12 + delay);
    wait_results();

    // Read transfers cut by a register reset
    for (int delay = 0; delay < 6; delay++) begin
      fork
        axi_read(ADDR_ID, data, response, completed, 1);
        begin
          wait (axi_arvalid === 1'b1);
          repeat (delay) @(posedge clk);
          #(DRIVE + 0.005);
          reg_reset();
        end
      join
      if (completed && data !== ID_VALUE)
        fail($sformatf("ID read cut by a reset returned %h", data));
      reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a cut read");
    end

    // Core reset against a master that sees the readies late, before and
    // after its sampling point and before the transfer is presented
    foreach (LATE_LEADS[k])
      late_master_transfer(LATE_LEADS[k], 32'h0000_00FF);

    // Normal traffic at the end
    start_traffic(0);
    wait_ctb_empty();
    wait_results();
  endtask

  // ===========================================================================
  // mbist: March C- started by register with traffic in flight, and by TAP
  // ===========================================================================
  // Two busy reads in a row bound a span in which ctb_ready must stay low
  task automatic wait_bist_register(string how, logic [31:0] fail_map = 32'd0);
    logic [31:0] data;
    int          polls     = 0;
    bit          seen_busy = 1'b0;
    bit          was_busy  = 1'b0;
    longint      count_start;
    longint      count_end = 0;
    do begin
      count_start = ready_high_count;
      reg_read(ADDR_STATUS, data);
      if (data[1]) begin
        if (was_busy && count_start != count_end)
          fail($sformatf("ctb_ready high while BIST %s was busy", how));
        count_end = ready_high_count;
        seen_busy = 1'b1;
      end
      was_busy = data[1];
      polls++;
    end while (!data[2] && polls < 2000);
    if (!data[2])
      fail($sformatf("BIST %s never reported done", how));
    if (!seen_busy)
      fail($sformatf("BIST %s never reported busy", how));
    if (data[3:1] !== {fail_map != 32'd0, 2'b10})
      fail($sformatf("STATUS after BIST %s: %h", how, data));
    reg_check(ADDR_BIST_FAIL, fail_map, 32'hFFFF_FFFF, {"BIST_FAIL ", how});
  endtask

  // STATUS must stay at done for longer than a run, so no start was held back
  task automatic check_one_run(logic [31:0] expected, string how);
    repeat (4) begin
      step(400);
      reg_check(ADDR_STATUS, expected, 32'hFFFF_FFFF, {"STATUS after one run ", how});
    end
  endtask

  task automatic read_mbist_status(output logic [63:0] status);
    tap_ir(IR_MBIST_STATUS);
    tap_dr(34, 64'd0, status);
  endtask

  // A tester's run: tck loads MBIST_START with clk stopped, then clk runs
  // alone for a span and tck reads MBIST_STATUS with clk stopped, until the
  // run is done or the clk budget (plusarg bist_clk_budget) is spent. A run
  // takes about 1,300 clk cycles, so the first read must find it busy.
  localparam int BIST_SPAN = 256;

  task automatic bist_by_tap_in_turns(logic [31:0] expected_map, string how);
    logic [63:0] status;
    int          budget = 4096;
    int          spans  = 0;
    void'($value$plusargs("bist_clk_budget=%d", budget));
    stop_clk();
    clocks_in_turn = 1'b1;
    tap_reset();
    tap_ir(IR_MBIST_START);
    tap_dr(1, 64'h1, status);
    tap_ir(IR_MBIST_STATUS);
    do begin
      start_clk();
      step(BIST_SPAN);
      stop_clk();
      tap_dr(34, 64'd0, status);
      spans++;
      if (spans == 1 && status[1:0] !== 2'b01)
        fail($sformatf("MBIST_STATUS %s after %0d clk cycles: %h, expected busy", how, BIST_SPAN, status[33:0]));
    end while (status[1] !== 1'b1 && spans * BIST_SPAN < budget);
    if (status[1:0] !== 2'b10)
      fail($sformatf("BIST %s not done within %0d clk cycles: MBIST_STATUS %h", how, spans * BIST_SPAN, status[33:0]));
    else if (status[33:2] !== expected_map)
      fail($sformatf("MBIST_STATUS %s: fail map %h, expected %h", how, status[33:2], expected_map));
    $display("BIST %s: done within %0d clk cycles, MBIST_STATUS %h", how, spans * BIST_SPAN, status[33:0]);
    tap_ir(IR_MBIST_START);
    tap_dr(1, 64'h0, status);
    tap_ir(IR_IDCODE);
    start_clk();
    clocks_in_turn = 1'b0;
  endtask

  // Starts during a run are ignored, and a start from both sources at once
  // gives one run
  task automatic test_bist_starts();
    logic [31:0] data;
    logic [63:0] status;
    int          polls;

    // A second start by register while the first run is busy
    reg_write(ADDR_BIST_CONTROL, 32'h1);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      polls++;
    end while (!data[1] && polls < 50);
    if (!data[1])
      fail("BIST never reported busy before the second start");
    reg_write(ADDR_BIST_CONTROL, 32'h1);
    wait_bist_register("with a second start during the run");
    check_one_run(32'h0000_0005, "with a second start by register");

    // A further start after done runs again, from the TAP and the register
    // port together
    tap_ir(IR_MBIST_START);
    fork
      tap_dr(1, 64'h1, status);
      reg_write(ADDR_BIST_CONTROL, 32'h1);
    join
    tap_dr(1, 64'h0, status);
    tap_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_dr(34, 64'd0, status);
      polls++;
    end while ((status[1:0] !== 2'b10 || polls < 2) && polls < 200);
    if (status[33:0] !== 34'b10)
      fail($sformatf("MBIST_STATUS after a start from both sources: %h", status[33:0]));
    check_one_run(32'h0000_0005, "from both sources");
    tap_ir(IR_IDCODE);

    core_reset();
    wait_ready();
    reg_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after repeated starts and reset");
    run_simple_job(6, 1'b1, 0, 16);
    wait_ctb_empty();
    wait_results();
  endtask

  // Tester's start through the TAP
  // MBIST_START is updated with 1 while clk is stopped, then clk runs. With
  // release_trst, trst_n is low on entry and rises once clk has stopped. A
  // second scan captures the pending request and updates with 0, or with 1
  // again when update_twice is set, and neither may change the one run. With
  // trst_after, trst_n is held low over two tck cycles after the updates.
  task automatic tap_start_in_turn(bit release_trst, bit update_twice, bit trst_after);
    logic [63:0] captured;
    bit          unused;
    stop_clk();
    clocks_in_turn = 1'b1;
    if (release_trst)
      trst_n = 1'b1;
    tap_reset();
    tap_ir(IR_MBIST_START);
    tap_dr(1, 64'h1, captured);
    if (captured[0] !== 1'b0)
      fail("MBIST_START captured 1 before the update, with no start pending");
    tap_dr(1, {63'd0, update_twice}, captured);
    if (captured[0] !== 1'b1)
      fail("MBIST_START captured 0 after an update with 1, before clk ran");
    if (trst_after) begin
      trst_n = 1'b0;
      repeat (2)
        tap_cycle(1'b0, 1'b0, unused);
      trst_n = 1'b1;
    end
    start_clk();
    clocks_in_turn = 1'b0;
  endtask

  // One run from the start just made
  task automatic check_tap_run(string how);
    logic [31:0] data;
    step(60);
    reg_read(ADDR_STATUS, data);
    if (data !== 32'h3) begin
      fail($sformatf("STATUS %h 60 clk cycles after a TAP start %s, expected 3 (busy)", data, how));
      return;
    end
    wait_bist_register({"by TAP ", how});
    check_one_run(32'h0000_0005, {"by TAP ", how});
  endtask

  // STATUS read against a core reset after a TAP run
  // rst_n falls just after a clk edge that follows a clk_reg edge, so the
  // port takes a read at the third clk edge of the reset and samples STATUS
  // at the fifth. The reset withdraws the TAP request, and that must not
  // show as a run.
  task automatic status_into_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    fork
      begin
        reg_edge();
        step();
        core_reset();
      end
      begin
        reg_edge();
        axi_read(ADDR_STATUS, data, response, completed);
      end
    join
    if (completed && (data[1] !== 1'b0 || response !== RESP_OKAY))
      fail($sformatf("STATUS read into a core reset after a TAP run: %h, response %b", data, response));
    wait_ready();
  endtask

  // One run for each tester's start, none by itself
  task automatic tap_starts_in_turn();
    reg_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after power-on");
    tap_start_in_turn(1'b0, 1'b1, 1'b0);
    check_tap_run("after power-on");

    // Again after done, with the request as the first start left it
    tap_start_in_turn(1'b0, 1'b1, 1'b0);
    check_tap_run("after a TAP run reached done");

    // Joint reset with the TAP in reset and tck idle
    trst_n = 1'b0;
    joint_reset();
    wait_ready();
    step(100);
    if (tdo !== 1'b0)
      fail($sformatf("tdo %b with trst_n low through a joint reset", tdo));
    reg_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after a joint reset with trst_n low");
    tap_start_in_turn(1'b1, 1'b0, 1'b0);
    check_tap_run("after a joint reset with trst_n low");
    status_into_core_reset();

    // TAP reset after the update
    tap_start_in_turn(1'b0, 1'b1, 1'b1);
    check_tap_run("with trst_n pulsed after the update");
    status_into_core_reset();
    reg_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after TAP runs and a core reset");

    update_without_idle();
    tap_start_in_turn(1'b0, 1'b1, 1'b0);
    check_tap_run("after an update with no idle since a core reset");
    status_into_core_reset();
  endtask

  // Update-DR with no idle since a core reset
  // MBIST_START holds 1 in Pause-DR across a core reset with tck stopped.
  // tck then leaves Update-DR at its fifth edge, on the way through Select-IR
  // to Test-Logic-Reset without passing Run-Test/Idle, and no run may follow.
  task automatic update_without_idle();
    bit unused;
    stop_clk();
    clocks_in_turn = 1'b1;
    tap_reset();
    tap_ir(IR_MBIST_START);
    tap_moves("100");
    tap_cycle(1'b1, 1'b1, unused);
    tap_moves("0");

    start_clk();
    core_reset();
    wait_ready();
    stop_clk();
    tap_moves("0011111");

    start_clk();
    clocks_in_turn = 1'b0;
    step(60);
    reg_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS 60 clk cycles after an update with no idle since a core reset");
    step(1600);
    reg_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS 1,660 clk cycles after an update with no idle since a core reset");
  endtask

  // BIST start behind a held drain
  // The rows already issued must still leave the results port, then the test
  // runs, and the drain stays where it stopped until a core reset.
  task automatic bist_behind_drain();
    logic [31:0] data;
    longint      beats_at_start;
    longint      ready_count;
    longint      start;
    longint      returned;
    beats_at_start = res_beats;
    res_mode = 2;
    open_ok(4, 1'b1, 0, 64, 64);
    for (int beat = 0; beat < 64; beat++)
      push_beat(make_header(4, 1'b1, beat, 8'hFF), payload_f64(-8, 8));
    wait_ctb_empty();
    start = cycle;
    while (res_valid !== 1'b1 && cycle < start + 200)
      step();
    if (res_valid !== 1'b1)
      fail("no results beat offered for job 4 with res_ready low");

    reg_write(ADDR_BIST_CONTROL, 32'h1, 4'h1);
    res_mode = 0;
    start    = cycle;
    step(4);
    ready_count = ready_high_count;
    do
      reg_read(ADDR_STATUS, data);
    while (data !== 32'h5 && cycle < start + 3000);
    if (data !== 32'h5)
      fail($sformatf("STATUS %h %0d clk cycles after a BIST start behind a drain, expected 5 (done)", data, cycle - start));
    $display("BIST behind a drain: done %0d clk cycles after the start", cycle - start);

    // The drain stays where it stopped
    step(50);
    returned = res_beats - beats_at_start;
    if (returned < 2 || returned % 2 != 0)
      fail($sformatf("%0d results beats of job 4 returned around a BIST start, expected whole rows", returned));
    if (res_valid === 1'b1)
      fail("results offered after a BIST run behind a drain");
    if (ready_high_count != ready_count)
      fail("ctb_ready rose after a BIST start behind a drain");
    reg_read(ADDR_JOB_STATUS + 12'(4 * 4), data);
    if (data[1:0] !== 2'd3)
      fail($sformatf("JOB_STATUS[4] %h after a BIST run behind its drain, expected DRAINING", data));
    $display("BIST behind a drain: %0d rows of job 4 returned", returned / 2);
    core_reset();
    wait_ready();
    reg_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after BIST behind a drain and a core reset");
  endtask

  task automatic test_mbist();
    logic [63:0] status;
    int          polls;
    bit          was_busy;
    bit          seen_busy = 1'b0;
    longint      busy_count = 0;
    res_mode = 0;
    tap_starts_in_turn();
    bist_behind_drain();

    // Start by register with a drained job and a stalled stream in flight
    run_simple_job(0, 1'b1, 0, 8);
    open_ok(1, 1'b1, 64, 1, 100);
    for (int k = 0; k < 60; k++)
      push_beat(make_header(1, 1'b1, 0, 8'hFF), payload_f64(-4, 4));
    while (ctb_queue.size() > 54)
      step();
    wait_results();
    reg_write(ADDR_BIST_CONTROL, 32'h1);
    wait_bist_register("by register");
    if (res_valid === 1'b1)
      fail("results offered after BIST with no finished job");

    // A core reset must follow; then ordinary traffic
    core_reset();
    wait_ready();
    reg_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after BIST and reset");
    reg_check(ADDR_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, "BIST_FAIL after reset");
    run_simple_job(2, 1'b1, 0, 32);
    run_simple_job(3, 1'b0, 128, 16);
    wait_ctb_empty();
    wait_results();

    // Identification and bypass through the TAP
    tap_reset();
    tap_check_idcode("after TAP reset");
    tap_ir(IR_BYPASS);
    begin
      logic [63:0] shifted;
      tap_dr(9, 64'h0A5, shifted);
      if (shifted[8:0] !== 9'h14A)
        fail($sformatf("BYPASS shifted out %h", shifted[8:0]));
      tap_ir(4'b0101);
      tap_dr(9, 64'h0C3, shifted);
      if (shifted[8:0] !== 9'h186)
        fail($sformatf("unused instruction shifted out %h", shifted[8:0]));
    end

    tap_pause_walk();

    // Start and status through the TAP
    tap_ir(IR_MBIST_START);
    tap_dr(1, 64'h1, status);
    tap_ir(IR_MBIST_STATUS);
    polls = 0;
    was_busy = 1'b0;
    do begin
      tap_dr(34, 64'd0, status);
      if (status[0]) begin
        if (was_busy && tap_capture_count != busy_count)
          fail("ctb_ready high while BIST by TAP was busy");
        busy_count = tap_capture_count;
        seen_busy  = 1'b1;
      end
      was_busy = status[0];
      polls++;
    end while (!status[1] && polls < 200);
    if (!seen_busy)
      fail("BIST by TAP never reported busy");
    if (!status[1] || status[0] || status[33:2] !== 32'd0)
      fail($sformatf("MBIST_STATUS through the TAP: %h", status[33:0]));
    reg_check(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, "STATUS after BIST by TAP");
    reg_check(ADDR_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, "BIST_FAIL after BIST by TAP");
    tap_ir(IR_MBIST_START);
    tap_dr(1, 64'h0, status);
    tap_ir(IR_IDCODE);

    core_reset();
    wait_ready();
    run_simple_job(4, 1'b1, 64, 32);
    run_simple_job(5, 1'b0, 200, 16);
    wait_ctb_empty();
    wait_results();

    test_bist_starts();

    // A tester's run through the TAP, then traffic again after a core reset
    bist_by_tap_in_turns(32'd0, "by TAP in turns");
    reg_check(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, "STATUS after BIST by TAP in turns");
    reg_check(ADDR_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, "BIST_FAIL after BIST by TAP in turns");
    core_reset();
    wait_ready();
    run_simple_job(7, 1'b1, 96, 16);
    wait_ctb_empty();
    wait_results();
  endtask

  // ===========================================================================
  // mbist_fault: March C- with a stuck read data bit planted in one macro
  // ===========================================================================
  // The macro model takes +cre_macro_fault=ROW,BIT,VALUE,PATH. The bench reads
  // the same plusarg to place the failing macro in BIST_FAIL (bit 4k+m, with m
  // 0 to 3 for bank 0 high, bank 0 low, bank 1 high, bank 1 low). With no
  // plusarg every macro must pass.
  logic [31:0] fault_map       = 32'd0;
  int          fault_slice_row = -1;

  task automatic read_planted_fault();
    string selector;
    string path;
    string word;
    int    row;
    int    position;
    int    value;
    int    slice;
    int    bank;
    int    macro;
    if (!$value$plusargs("cre_macro_fault=%s", selector))
      return;
    if ($sscanf(selector, "%d,%d,%d,%s", row, position, value, path) != 4 ||
        $sscanf(path, "g_slice[%d].u_slice.bank%d.%s", slice, bank, word) != 3 ||
        slice < 0 || slice >= NUM_WORDS || bank < 0 || bank > 1 ||
        (word != "high_macro" && word != "low_macro")) begin
      fail($sformatf("fault selector %s names no macro", selector));
      return;
    end
    macro           = 2 * bank + (word == "low_macro");
    fault_map       = 32'd1 << (4 * slice + macro);
    fault_slice_row = 2 * row + bank;
    $display("planted fault: slice %0d macro %0d, address %0d bit %0d stuck at %0d", slice, macro, row, position, value);
  endtask

  task automatic check_tap_status(logic [33:0] expected, string when);
    logic [63:0] status;
    read_mbist_status(status);
    if (status[33:0] !== expected)
      fail($sformatf("MBIST_STATUS %s: %h, expected %h", when, status[33:0], expected));
    tap_ir(IR_IDCODE);
  endtask

  task automatic test_mbist_fault();
    int base;
    res_mode = 0;
    read_planted_fault();

    // Traffic keeps clear of the faulty row, whose sums the stuck bit spoils
    base = (fault_slice_row >= 0 && fault_slice_row < 64) ? 128 : 0;
    run_simple_job(0, 1'b1, base, 16);
    wait_ctb_empty();
    wait_results();

    // First run, started by register
    reg_check(ADDR_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, "BIST_FAIL before the first run");
    reg_write(ADDR_BIST_CONTROL, 32'h1);
    wait_bist_register("with a planted fault", fault_map);
    tap_reset();
    check_tap_status({fault_map, 2'b10}, "after the first run");

    // A second run before reset adds to the same fail bit
    reg_write(ADDR_BIST_CONTROL, 32'h1);
    wait_bist_register("run again before reset", fault_map);
    check_tap_status({fault_map, 2'b10}, "after the second run");

    // A third run, by TAP with the clocks in turn
    bist_by_tap_in_turns(fault_map, "by TAP in turns with a planted fault");
    reg_check(ADDR_BIST_FAIL, fault_map, 32'hFFFF_FFFF, "BIST_FAIL after the third run");

    // A core reset clears the fail bits, and traffic runs again
    core_reset();
    wait_ready();
    reg_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after BIST and reset");
    reg_check(ADDR_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, "BIST_FAIL after reset");
    check_tap_status(34'd0, "after reset");
    run_simple_job(1, 1'b0, base + 32, 16);
    wait_ctb_empty();
    wait_results();
  endtask

  // ===========================================================================
  // mbist_register, mbist_tap: one March C- run from one source, with the
  // planted fault if any, short enough for the final netlists
  // ===========================================================================
  // The line starting MBIST RESULT gives both views of the fail map.
  task automatic report_bist(string source, logic [31:0] fail_register, logic [33:0] tap_status);
    $display("MBIST RESULT source=%s planted=%08h BIST_FAIL=%08h MBIST_STATUS=%09h", source, fault_map,
             fail_register, tap_status);
  endtask

  // MBIST_STATUS read as a tester reads it, with clk stopped
  task automatic read_mbist_status_in_turn(output logic [63:0] status);
    stop_clk();
    clocks_in_turn = 1'b1;
    tap_reset();
    read_mbist_status(status);
    tap_ir(IR_IDCODE);
    start_clk();
    clocks_in_turn = 1'b0;
  endtask

  task automatic check_bist_cleared(string how);
    core_reset();
    wait_ready();
    reg_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, {"STATUS after reset, ", how});
    reg_check(ADDR_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, {"BIST_FAIL after reset, ", how});
  endtask

  task automatic test_mbist_register();
    logic [31:0] data;
    logic [63:0] status;
    read_planted_fault();
    reg_check(ADDR_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, "BIST_FAIL before the run");
    reg_write(ADDR_BIST_CONTROL, 32'h1);
    wait_bist_register("by register", fault_map);
    reg_read(ADDR_BIST_FAIL, data);
    read_mbist_status_in_turn(status);
    if (status[33:0] !== {fault_map, 2'b10})
      fail($sformatf("MBIST_STATUS after BIST by register: %h, expected %h", status[33:0], {fault_map, 2'b10}));
    report_bist("register", data, status[33:0]);
    check_bist_cleared("by register");
  endtask

  task automatic test_mbist_tap();
    logic [31:0] data;
    logic [63:0] status;
    read_planted_fault();
    bist_by_tap_in_turns(fault_map, "by TAP in turns");
    reg_check(ADDR_STATUS, {28'd0, fault_map != 32'd0, 3'b101}, 32'hFFFF_FFFF, "STATUS after BIST by TAP");
    reg_read(ADDR_BIST_FAIL, data);
    if (data !== fault_map)
      fail($sformatf("BIST_FAIL after BIST by TAP: %h, expected %h", data, fault_map));
    read_mbist_status_in_turn(status);
    report_bist("tap", data, status[33:0]);
    check_bist_cleared("by TAP");
  endtask

  // ===========================================================================
  // stage_reset: core reset and BIST start while a north stage holds bundles
  // ===========================================================================
  localparam int NORTH_CREDITS = 11;
  localparam int QUEUE_DEPTH   = 8;
  localparam int ROW_INTERVAL  = 9;
  localparam int STREAM_BEATS  = 200;
  localparam int CREDIT_BEATS  = 24;

  // With beats for one north slice alone and ctb_ready sampled low in three
  // cycles running, P0 and P1 are empty and the ingress holds none of the
  // slice's 11 credits. The queue as the stage counts it takes 8 operations,
  // and with same-row issues 9 cycles apart at most one credit is on its way
  // back, so at least two bundles wait in hold entries.
  function automatic int held_at_least();
    return (ctb_ready_low_run >= 3) ? NORTH_CREDITS - QUEUE_DEPTH - 1 : 0;
  endfunction

  function automatic logic [7:0] north_enable(int column);
    return 8'd1 << (2 * column + 1);
  endfunction

  // FP32 beats to one row of one north slice, more than are sent
  task automatic start_north_stream(int job, int column, int base);
    open_ok(job, 1'b0, base, 1, STREAM_BEATS);
    for (int k = 0; k < STREAM_BEATS; k++)
      push_beat(make_header(job, 1'b0, 0, north_enable(column)), payload_f32(-12, 12));
  endtask

  // Runs the stream until the stage holds bundles and the beats come at the
  // same-row interval
  task automatic fill_north_stage(longint first_accepts, string when);
    int waited = 0;
    while ((ctb_accepts < first_accepts + 2 * NORTH_CREDITS || held_at_least() < 2) && waited < 2000) begin
      step();
      waited++;
    end
    if (held_at_least() < 2)
      fail($sformatf("stage never held two bundles %s (%0d beats accepted, ctb_ready low for %0d cycles)",
                     when, ctb_accepts - first_accepts, ctb_ready_low_run));
  endtask

  // A same-row stream to a north slice from empty queues: 11 credits, and the
  // first beat's credit is back after the 7-cycle loop, so 12 beats are
  // accepted back to back and the rest at the same-row interval. The job then
  // finishes and drains, and its sum is checked.
  task automatic check_north_credits(int job, int column, int base, string when);
    longint accepted[$];
    longint previous;
    longint start;
    open_ok(job, 1'b0, base, 1, CREDIT_BEATS);
    for (int k = 0; k < CREDIT_BEATS; k++)
      push_beat(make_header(job, 1'b0, 0, north_enable(column)), payload_f32(-12, 12));
    previous = ctb_accepts;
    start    = cycle;
    while (ctb_queue.size() != 0 && accepted.size() < CREDIT_BEATS) begin
      step();
      if (ctb_accepts != previous)
        accepted.push_back(ctb_last_accept);
      previous = ctb_accepts;
      if (cycle > start + 40 * CREDIT_BEATS)
        break;
    end
    if (accepted.size() != CREDIT_BEATS) begin
      fail($sformatf("north slice %0d %s: %0d of %0d beats accepted", 2 * column + 1, when, accepted.size(), CREDIT_BEATS));
      return;
    end
    for (int k = 1; k <= NORTH_CREDITS; k++)
      if (accepted[k] != accepted[k - 1] + 1)
        fail($sformatf("north slice %0d %s: beat %0d accepted %0d cycles after beat %0d, within its credits",
                       2 * column + 1, when, k, accepted[k] - accepted[k - 1], k - 1));
    if (accepted[NORTH_CREDITS + 1] == accepted[NORTH_CREDITS] + 1)
      fail($sformatf("north slice %0d %s: more than %0d beats back to back", 2 * column + 1, when, NORTH_CREDITS + 1));
    for (int k = NORTH_CREDITS + 3; k < CREDIT_BEATS; k++)
      if (accepted[k] != accepted[k - 1] + ROW_INTERVAL)
        fail($sformatf("north slice %0d %s: beat %0d accepted %0d cycles after beat %0d, not at the same-row interval",
                       2 * column + 1, when, k, accepted[k] - accepted[k - 1], k - 1));
    wait_results();
  endtask

  // Ordinary jobs over every slice after the event
  task automatic stage_workload(int first_job, string when);
    run_simple_job(first_job, 1'b1, 0, 32);
    run_simple_job(first_job + 1, 1'b0, 128, 16);
    wait_ctb_empty();
    wait_results();
    step(10);
    reg_check(ADDR_DONE, done_mask(), 32'hFFFF_FFFF, {"DONE ", when});
    reg_check(ADDR_ERROR, 32'd0, 32'hFFFF_FFFF, {"ERROR ", when});
    reg_check(ADDR_DROPPED, 32'd0, 32'hFFFF_FFFF, {"DROPPED ", when});
  endtask

  task automatic test_stage_reset();
    int     column;
    longint first_accepts;
    longint call_cycle;
    longint accepts_at_start;
    longint ready_count;
    res_mode = 0;
    column   = $urandom_range(3);
    check_north_credits(0, column, 10, "after power-on");

    // Case A: core reset of the minimum length with bundles held
    first_accepts = ctb_accepts;
    start_north_stream(1, column, 20);
    fill_north_stage(first_accepts, "before the core reset");
    $display("stage_reset: core reset at cycle %0d, slice %0d, at least %0d bundles held, %0d beats accepted",
             cycle, 2 * column + 1, held_at_least(), ctb_accepts - first_accepts);
    core_reset();
    wait_ready();
    check_core_cleared("after a core reset with held bundles");
    check_north_credits(2, column, 30, "after a core reset with held bundles");
    stage_workload(3, "after a core reset with held bundles");

    // Case B: BIST start by register with bundles held. The start acts
    // between the W and B handshakes, so ctb_ready must stay low from two
    // cycles before the W handshake until the response. The write starts
    // just after a beat is accepted, when ctb_ready stays low longest.
    column        = (column + 1 + $urandom_range(2)) % 4;
    first_accepts = ctb_accepts;
    start_north_stream(5, column, 40);
    fill_north_stage(first_accepts, "before the BIST start");
    call_cycle = cycle;
    while (ctb_ready_low_run != 0 && cycle < call_cycle + 4 * ROW_INTERVAL)
      step();
    call_cycle = cycle;
    reg_write(ADDR_BIST_CONTROL, 32'h1);
    if (ctb_ready_low_run < cycle - axi_w_cycle + 3)
      fail($sformatf("ctb_ready rose during the BIST start (low for %0d cycles, W handshake in cycle %0d, response by %0d)",
                     ctb_ready_low_run, axi_w_cycle, cycle));
    $display("stage_reset: BIST start written in cycles %0d to %0d (W in %0d), slice %0d, at least %0d bundles held, %0d beats accepted",
             call_cycle, cycle, axi_w_cycle, 2 * column + 1, NORTH_CREDITS - QUEUE_DEPTH - 1, ctb_accepts - first_accepts);
    accepts_at_start = ctb_accepts;
    wait_bist_register("with held bundles");
    ready_count = ready_high_count;
    step(100);
    if (ready_high_count != ready_count)
      fail("ctb_ready rose after BIST before a core reset");
    if (ctb_accepts != accepts_at_start)
      fail($sformatf("%0d beats accepted after the BIST start", ctb_accepts - accepts_at_start));
    if (res_valid === 1'b1)
      fail("results offered after BIST with no finished job");
    core_reset();
    wait_ready();
    check_core_cleared("after BIST with held bundles and a core reset");
    check_north_credits(6, column, 50, "after BIST with held bundles and a core reset");
    stage_workload(7, "after BIST with held bundles and a core reset");
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================
  initial begin
    #(0.001);
    power_on();
    case (test_name)
      "workload":       test_workload();
      "same_address":   test_same_address();
      "fp32":           test_fp32();
      "special":        test_special();
      "lifecycle":      test_lifecycle();
      "registers":      test_registers();
      "backpressure":   test_backpressure();
      "resets":         test_resets();
      "mbist":          test_mbist();
      "mbist_fault":    test_mbist_fault();
      "mbist_register": test_mbist_register();
      "mbist_tap":      test_mbist_tap();
      "stage_reset":    test_stage_reset();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    wait_ctb_empty();
    wait_results();
    step(20);
    if (res_valid === 1'b1)
      fail($sformatf("results beat left over: %s", describe_header(res_header)));
    $display("%s: %0d contributions accepted, %0d results beats checked", test_name, ctb_accepts, results_checked);
    finish_bench();
  end

endmodule
