// -----------------------------------------------------------------------------
// cre_top.sv  Reduction engine top level
// -----------------------------------------------------------------------------

module cre_top
  import cre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_reg_n,

  // Contributions
  input  logic                     ctb_valid,
  output logic                     ctb_ready,
  input  logic [31:0]              ctb_header,
  input  logic [PAYLOAD_WIDTH-1:0] ctb_payload,

  // Results
  output logic                     res_valid,
  input  logic                     res_ready,
  output logic [31:0]              res_header,
  output logic [PAYLOAD_WIDTH-1:0] res_payload,

  // Register port
  input  logic                     axi_awvalid,
  output logic                     axi_awready,
  input  logic [11:0]              axi_awaddr,
  input  logic                     axi_wvalid,
  output logic                     axi_wready,
  input  logic [31:0]              axi_wdata,
  input  logic [3:0]               axi_wstrb,
  output logic                     axi_bvalid,
  input  logic                     axi_bready,
  output logic [1:0]               axi_bresp,
  input  logic                     axi_arvalid,
  output logic                     axi_arready,
  input  logic [11:0]              axi_araddr,
  output logic                     axi_rvalid,
  input  logic                     axi_rready,
  output logic [31:0]              axi_rdata,
  output logic [1:0]               axi_rresp,
  output logic                     irq,
  output logic                     reg_phase,

  // Test access port and scan
  input  logic                     tck,
  input  logic                     trst_n,
  input  logic                     tms,
  input  logic                     tdi,
  output logic                     tdo,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [NUM_SLICES-1:0]    scan_in,
  output logic [NUM_SLICES-1:0]    scan_out
);

  // North row staging
  localparam logic [NUM_SLICES-1:0] NORTH_ROW    = {NUM_COLUMNS{2'b10}};
  localparam int                    HOLD_DEPTH   = 3;
  localparam int                    RETURN_SLOTS = 3;

  // Clocks and resets
  logic                                    core_clk;
  logic                                    clk_reg;
  logic                                    core_phase;
  logic                                    core_reset_sampled;
  logic                                    core_reset_early;
  logic                                    core_reset;
  logic                                    reg_reset;
  logic                                    tap_reset;
  logic                                    tap_start_reset;
  logic                                    core_ready;

  // Job table
  logic [NUM_JOBS-1:0][1:0]                job_state;
  logic [NUM_JOBS-1:0]                     job_format;
  logic [NUM_JOBS-1:0][ROW_WIDTH-1:0]      job_base;
  logic [NUM_JOBS-1:0][COUNT_WIDTH-1:0]    job_count;
  logic [NUM_JOBS-1:0][BEATS_WIDTH-1:0]    job_expect;
  logic [NUM_JOBS-1:0][BEATS_WIDTH-1:0]    job_received;
  logic [NUM_JOBS-1:0]                     job_error;
  logic [NUM_JOBS-1:0]                     job_done;
  logic [31:0]                             dropped;
  logic                                    beat_valid;
  logic [JOB_WIDTH-1:0]                    beat_job;
  logic                                    beat_malformed;
  logic                                    beat_dropped;

  // Commands from the register port
  logic                                    open_request;
  logic [JOB_WIDTH-1:0]                    open_job;
  logic                                    open_format;
  logic [ROW_WIDTH-1:0]                    open_base;
  logic [COUNT_WIDTH-1:0]                  open_count;
  logic [BEATS_WIDTH-1:0]                  open_expect;
  logic                                    open_busy;
  logic                                    open_valid;
  logic [1:0]                              open_code;
  logic [JOB_WIDTH-1:0]                    open_result_job;
  logic                                    done_clear_request;
  logic [NUM_JOBS-1:0]                     done_clear_mask;
  logic                                    bist_start_register;

  // Drain
  logic                                    queue_valid;
  logic [JOB_WIDTH-1:0]                    queue_job;
  logic                                    drain_start;
  logic                                    drain_finish;
  logic [JOB_WIDTH-1:0]                    drain_finish_job;
  logic                                    drain_credit_ok;
  logic                                    drain_waiting;
  logic                                    drain_issue;
  logic [ROW_WIDTH-1:0]                    drain_row;
  logic                                    drain_quiet;
  logic                                    ingress_empty;

  // Memory BIST
  logic                                    bist_hold;
  logic                                    bist_select;
  logic                                    bist_write;
  logic                                    bist_read;
  logic [6:0]                              bist_address;
  logic                                    bist_data;
  logic                                    bist_compare;
  logic                                    bist_expect;
  logic                                    bist_busy;
  logic                                    bist_done;
  logic [NUM_SLICES*MACROS-1:0]            bist_fail_map;
  logic                                    tap_start_request;
  logic                                    bist_start_tap;
  logic                                    bist_tap_taken;

  // Ingress and drain side of the slice buses
  logic [NUM_SLICES-1:0]                   slice_reset;
  logic [NUM_SLICES-1:0]                   upd_valid;
  logic [NUM_SLICES-1:0]                   upd_format;
  logic [NUM_SLICES-1:0][ROW_WIDTH-1:0]    upd_row;
  logic [NUM_SLICES-1:0][WORD_WIDTH-1:0]   upd_data;
  logic [NUM_SLICES-1:0]                   drn_valid;
  logic [NUM_SLICES-1:0][ROW_WIDTH-1:0]    drn_row;
  logic [NUM_SLICES-1:0][1:0]              credit_return;
  logic [NUM_SLICES-1:0]                   ret_valid;
  logic [NUM_SLICES-1:0][WORD_WIDTH-1:0]   ret_high;
  logic [NUM_SLICES-1:0][WORD_WIDTH-1:0]   ret_low;
  logic                                    ret_pop;
  logic [NUM_SLICES-1:0][MACROS-1:0]       bist_fail;

  // Slice pins
  logic [NUM_SLICES-1:0]                   slice_rst;
  logic [NUM_SLICES-1:0]                   slice_upd_valid;
  logic [NUM_SLICES-1:0]                   slice_upd_format;
  logic [NUM_SLICES-1:0][ROW_WIDTH-1:0]    slice_upd_row;
  logic [NUM_SLICES-1:0][WORD_WIDTH-1:0]   slice_upd_data;
  logic [NUM_SLICES-1:0]                   slice_drn_valid;
  logic [NUM_SLICES-1:0][ROW_WIDTH-1:0]    slice_drn_row;
  logic [NUM_SLICES-1:0][1:0]              slice_credit_return;
  logic [NUM_SLICES-1:0]                   slice_ret_valid;
  logic [NUM_SLICES-1:0][WORD_WIDTH-1:0]   slice_ret_high;
  logic [NUM_SLICES-1:0][WORD_WIDTH-1:0]   slice_ret_low;
  logic [NUM_SLICES-1:0]                   slice_ret_pop;
  logic [NUM_SLICES-1:0]                   slice_bist_select;
  logic [NUM_SLICES-1:0]                   slice_bist_write;
  logic [NUM_SLICES-1:0]                   slice_bist_read;
  logic [NUM_SLICES-1:0][6:0]              slice_bist_address;
  logic [NUM_SLICES-1:0]                   slice_bist_data;
  logic [NUM_SLICES-1:0]                   slice_bist_compare;
  logic [NUM_SLICES-1:0]                   slice_bist_expect;
  logic [NUM_SLICES-1:0][MACROS-1:0]       slice_bist_fail;
  logic [NUM_SLICES-1:0]                   init_done;
  logic [NUM_SLICES-1:0]                   idle;
  logic [NUM_SLICES-1:0]                   init_done_seen;
  logic [NUM_SLICES-1:0]                   idle_seen;
  logic [NUM_SLICES-1:0][1:0]              chain_in;
  logic [NUM_SLICES-1:0][1:0]              chain_out;

  // North stages to the drain
  logic [NUM_COLUMNS-1:0]                  stage_ret_valid;
  logic [NUM_COLUMNS-1:0][WORD_WIDTH-1:0]  stage_ret_high;
  logic [NUM_COLUMNS-1:0][WORD_WIDTH-1:0]  stage_ret_low;
  logic                                    return_credit;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  cre_clock_reset u_clock_reset (
    .clk                 (clk),
    .tck                 (tck),
    .test_mode           (test_mode),
    .rst_n               (rst_n),
    .rst_reg_n           (rst_reg_n),
    .trst_n              (trst_n),
    .core_clk            (core_clk),
    .clk_reg             (clk_reg),
    .reg_phase           (reg_phase),
    .core_phase          (core_phase),
    .core_reset_sampled  (core_reset_sampled),
    .core_reset_early    (core_reset_early),
    .core_reset          (core_reset),
    .reg_reset           (reg_reset),
    .tap_reset           (tap_reset),
    .tap_start_reset     (tap_start_reset)
  );

  // ---------------------------------------------------------------------------
  // Core ready
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      init_done_seen <= '0;
      idle_seen      <= '0;
      core_ready     <= 1'b0;
    end else begin
      init_done_seen <= init_done;
      idle_seen      <= idle;
      core_ready     <= &init_done_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  cre_ingress #(
    .STAGED     (NORTH_ROW),
    .HOLD_DEPTH (HOLD_DEPTH)
  ) u_ingress (
    .clk             (core_clk),
    .reset           (core_reset),
    .reset_early     (core_reset_early),
    .core_ready      (core_ready),
    .bist_hold       (bist_hold),
    .ctb_valid       (ctb_valid),
    .ctb_ready       (ctb_ready),
    .ctb_header      (ctb_header),
    .ctb_payload     (ctb_payload),
    .job_state       (job_state),
    .job_format      (job_format),
    .job_base        (job_base),
    .job_count       (job_count),
    .beat_valid      (beat_valid),
    .beat_job        (beat_job),
    .beat_malformed  (beat_malformed),
    .beat_dropped    (beat_dropped),
    .drain_waiting   (drain_waiting),
    .drain_issue     (drain_issue),
    .drain_row       (drain_row),
    .drain_credit_ok (drain_credit_ok),
    .slice_reset     (slice_reset),
    .upd_valid       (upd_valid),
    .upd_format      (upd_format),
    .upd_row         (upd_row),
    .upd_data        (upd_data),
    .drn_valid       (drn_valid),
    .drn_row         (drn_row),
    .credit_return   (credit_return),
    .empty           (ingress_empty)
  );

  // ---------------------------------------------------------------------------
  // Job table
  // ---------------------------------------------------------------------------

  cre_job_table u_job_table (
    .clk                (core_clk),
    .reset              (core_reset),
    .core_phase         (core_phase),
    .beat_valid         (beat_valid),
    .beat_job           (beat_job),
    .beat_malformed     (beat_malformed),
    .beat_dropped       (beat_dropped),
    .open_request       (open_request),
    .open_job           (open_job),
    .open_format        (open_format),
    .open_base          (open_base),
    .open_count         (open_count),
    .open_expect        (open_expect),
    .open_busy          (open_busy),
    .open_valid         (open_valid),
    .open_code          (open_code),
    .open_result_job    (open_result_job),
    .done_clear_request (done_clear_request),
    .done_clear_mask    (done_clear_mask),
    .queue_valid        (queue_valid),
    .queue_job          (queue_job),
    .drain_start        (drain_start),
    .drain_finish       (drain_finish),
    .drain_finish_job   (drain_finish_job),
    .job_state          (job_state),
    .job_format         (job_format),
    .job_base           (job_base),
    .job_count          (job_count),
    .job_expect         (job_expect),
    .job_received       (job_received),
    .job_error          (job_error),
    .job_done           (job_done),
    .dropped            (dropped)
  );

  // ---------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------

  cre_drain u_drain (
    .clk              (core_clk),
    .reset            (core_reset),
    .test_mode        (test_mode),
    .bist_stop        (bist_hold),
    .queue_valid      (queue_valid),
    .queue_job        (queue_job),
    .drain_start      (drain_start),
    .job_format       (job_format),
    .job_base         (job_base),
    .job_count        (job_count),
    .job_error        (job_error),
    .drain_finish     (drain_finish),
    .drain_finish_job (drain_finish_job),
    .drain_credit_ok  (drain_credit_ok),
    .drain_waiting    (drain_waiting),
    .drain_issue      (drain_issue),
    .drain_row        (drain_row),
    .drain_quiet      (drain_quiet),
    .ret_valid        (ret_valid),
    .ret_high         (ret_high),
    .ret_low          (ret_low),
    .ret_pop          (ret_pop),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_header       (res_header),
    .res_payload      (res_payload)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  cre_reg_block u_reg_block (
    .clk_reg             (clk_reg),
    .reg_reset           (reg_reset),
    .core_reset_sampled  (core_reset_sampled),
    .core_reset_early    (core_reset_early),
    .core_ready          (core_ready),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .irq                 (irq),
    .open_request        (open_request),
    .open_job            (open_job),
    .open_format         (open_format),
    .open_base           (open_base),
    .open_count          (open_count),
    .open_expect         (open_expect),
    .done_clear_request  (done_clear_request),
    .done_clear_mask     (done_clear_mask),
    .bist_start          (bist_start_register),
    .open_busy           (open_busy),
    .open_valid          (open_valid),
    .open_code           (open_code),
    .open_result_job     (open_result_job),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail_map       (bist_fail_map),
    .job_state           (job_state),
    .job_format          (job_format),
    .job_base            (job_base),
    .job_count           (job_count),
    .job_expect          (job_expect),
    .job_received        (job_received),
    .job_error           (job_error),
    .job_done            (job_done),
    .dropped             (dropped)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  cre_bit_sync u_tap_start_sync (
    .clk      (core_clk),
    .data_in  (tap_start_request),
    .data_out (bist_start_tap)
  );

  cre_mbist_ctrl u_mbist (
    .clk            (core_clk),
    .reset          (core_reset),
    .reset_sampled  (core_reset_sampled),
    .core_phase     (core_phase),
    .core_ready     (core_ready),
    .start_register (bist_start_register),
    .start_tap      (bist_start_tap),
    .tap_taken      (bist_tap_taken),
    .slices_idle    (&idle_seen),
    .top_quiet      (ingress_empty & drain_quiet),
    .bist_hold      (bist_hold),
    .bist_select    (bist_select),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_compare   (bist_compare),
    .bist_expect    (bist_expect),
    .bist_fail      (bist_fail),
    .busy           (bist_busy),
    .done           (bist_done),
    .fail_map       (bist_fail_map)
  );

  // ---------------------------------------------------------------------------
  // Test access port
  // ---------------------------------------------------------------------------

  cre_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .reset         (tap_reset),
    .start_reset   (tap_start_reset),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .start_request (tap_start_request),
    .start_taken   (bist_tap_taken),
    .mbist_busy    (bist_busy),
    .mbist_done    (bist_done),
    .mbist_fail    (bist_fail_map)
  );

  // ---------------------------------------------------------------------------
  // Row columns
  // ---------------------------------------------------------------------------

  // The south slice of each column faces the south band and is wired to it.
  // The north slice's buses pass a stage in the channel between the rows, and
  // its drained pairs wait for the drain in a return buffer beside the drain.
  for (genvar column = 0; column < NUM_COLUMNS; column++) begin : g_column
    localparam int SOUTH = 2 * column;
    localparam int NORTH = 2 * column + 1;

    // South slice
    assign slice_rst[SOUTH]          = slice_reset[SOUTH];
    assign slice_upd_valid[SOUTH]    = upd_valid[SOUTH];
    assign slice_upd_format[SOUTH]   = upd_format[SOUTH];
    assign slice_upd_row[SOUTH]      = upd_row[SOUTH];
    assign slice_upd_data[SOUTH]     = upd_data[SOUTH];
    assign slice_drn_valid[SOUTH]    = drn_valid[SOUTH];
    assign slice_drn_row[SOUTH]      = drn_row[SOUTH];
    assign credit_return[SOUTH]      = slice_credit_return[SOUTH];
    assign ret_valid[SOUTH]          = slice_ret_valid[SOUTH];
    assign ret_high[SOUTH]           = slice_ret_high[SOUTH];
    assign ret_low[SOUTH]            = slice_ret_low[SOUTH];
    assign slice_ret_pop[SOUTH]      = ret_pop;
    assign slice_bist_select[SOUTH]  = bist_select;
    assign slice_bist_write[SOUTH]   = bist_write;
    assign slice_bist_read[SOUTH]    = bist_read;
    assign slice_bist_address[SOUTH] = bist_address;
    assign slice_bist_data[SOUTH]    = bist_data;
    assign slice_bist_compare[SOUTH] = bist_compare;
    assign slice_bist_expect[SOUTH]  = bist_expect;
    assign bist_fail[SOUTH]          = slice_bist_fail[SOUTH];

    // North slice
    cre_north_stage #(
      .HOLD_DEPTH   (HOLD_DEPTH),
      .RETURN_SLOTS (RETURN_SLOTS)
    ) u_north_stage (
      .clk                 (core_clk),
      .column_reset        (slice_reset[NORTH]),
      .slice_rst           (slice_rst[NORTH]),
      .upd_valid           (upd_valid[NORTH]),
      .upd_format          (upd_format[NORTH]),
      .upd_row             (upd_row[NORTH]),
      .upd_data            (upd_data[NORTH]),
      .drn_valid           (drn_valid[NORTH]),
      .drn_row             (drn_row[NORTH]),
      .credit_return       (credit_return[NORTH]),
      .slice_upd_valid     (slice_upd_valid[NORTH]),
      .slice_upd_format    (slice_upd_format[NORTH]),
      .slice_upd_row       (slice_upd_row[NORTH]),
      .slice_upd_data      (slice_upd_data[NORTH]),
      .slice_drn_valid     (slice_drn_valid[NORTH]),
      .slice_drn_row       (slice_drn_row[NORTH]),
      .slice_credit_return (slice_credit_return[NORTH]),
      .slice_ret_valid     (slice_ret_valid[NORTH]),
      .slice_ret_high      (slice_ret_high[NORTH]),
      .slice_ret_low       (slice_ret_low[NORTH]),
      .slice_ret_pop       (slice_ret_pop[NORTH]),
      .ret_valid           (stage_ret_valid[column]),
      .ret_high            (stage_ret_high[column]),
      .ret_low             (stage_ret_low[column]),
      .ret_credit          (return_credit),
      .bist_select         (bist_select),
      .bist_write          (bist_write),
      .bist_read           (bist_read),
      .bist_address        (bist_address),
      .bist_data           (bist_data),
      .bist_compare        (bist_compare),
      .bist_expect         (bist_expect),
      .bist_fail           (bist_fail[NORTH]),
      .slice_bist_select   (slice_bist_select[NORTH]),
      .slice_bist_write    (slice_bist_write[NORTH]),
      .slice_bist_read     (slice_bist_read[NORTH]),
      .slice_bist_address  (slice_bist_address[NORTH]),
      .slice_bist_data     (slice_bist_data[NORTH]),
      .slice_bist_compare  (slice_bist_compare[NORTH]),
      .slice_bist_expect   (slice_bist_expect[NORTH]),
      .slice_bist_fail     (slice_bist_fail[NORTH])
    );

    cre_return_fifo #(
      .DEPTH (RETURN_SLOTS)
    ) u_return_buffer (
      .clk       (core_clk),
      .reset     (core_reset),
      .push      (stage_ret_valid[column]),
      .push_high (stage_ret_high[column]),
      .push_low  (stage_ret_low[column]),
      .pop       (ret_pop),
      .valid     (ret_valid[NORTH]),
      .head_high (ret_high[NORTH]),
      .head_low  (ret_low[NORTH])
    );
  end

  // Every pop frees one entry of each return buffer. It is counted back to
  // the north stages from a flop, since the pop itself is logic.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      return_credit <= 1'b0;
    end else begin
      return_credit <= ret_pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    assign chain_in[slice] = {chain_out[slice][0], scan_in[slice]};
    assign scan_out[slice] = test_mode & chain_out[slice][1];

    cre_slice u_slice (
      .clk           (core_clk),
      .rst           (slice_rst[slice]),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (chain_in[slice]),
      .scan_out      (chain_out[slice]),
      .upd_valid     (slice_upd_valid[slice]),
      .upd_format    (slice_upd_format[slice]),
      .upd_row       (slice_upd_row[slice]),
      .upd_data      (slice_upd_data[slice]),
      .drn_valid     (slice_drn_valid[slice]),
      .drn_row       (slice_drn_row[slice]),
      .credit_return (slice_credit_return[slice]),
      .ret_valid     (slice_ret_valid[slice]),
      .ret_high      (slice_ret_high[slice]),
      .ret_low       (slice_ret_low[slice]),
      .ret_pop       (slice_ret_pop[slice]),
      .init_done     (init_done[slice]),
      .idle          (idle[slice]),
      .bist_select   (slice_bist_select[slice]),
      .bist_write    (slice_bist_write[slice]),
      .bist_read     (slice_bist_read[slice]),
      .bist_address  (slice_bist_address[slice]),
      .bist_data     (slice_bist_data[slice]),
      .bist_compare  (slice_bist_compare[slice]),
      .bist_expect   (slice_bist_expect[slice]),
      .bist_fail     (slice_bist_fail[slice])
    );
  end

endmodule
