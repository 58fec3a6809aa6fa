// -----------------------------------------------------------------------------
// cre_drain.sv  Drain sequencing, renormalization and results port
// -----------------------------------------------------------------------------

module cre_drain
  import cre_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  test_mode,
  input  logic                                  bist_stop,

  // Finished jobs
  input  logic                                  queue_valid,
  input  logic [JOB_WIDTH-1:0]                  queue_job,
  output logic                                  drain_start,
  input  logic [NUM_JOBS-1:0]                   job_format,
  input  logic [NUM_JOBS-1:0][ROW_WIDTH-1:0]    job_base,
  input  logic [NUM_JOBS-1:0][COUNT_WIDTH-1:0]  job_count,
  input  logic [NUM_JOBS-1:0]                   job_error,
  output logic                                  drain_finish,
  output logic [JOB_WIDTH-1:0]                  drain_finish_job,

  // Drain operations
  input  logic                                  drain_credit_ok,
  output logic                                  drain_waiting,
  output logic                                  drain_issue,
  output logic [ROW_WIDTH-1:0]                  drain_row,
  output logic                                  drain_quiet,

  // Slice return FIFOs
  input  logic [NUM_SLICES-1:0]                 ret_valid,
  input  logic [NUM_SLICES-1:0][WORD_WIDTH-1:0] ret_high,
  input  logic [NUM_SLICES-1:0][WORD_WIDTH-1:0] ret_low,
  output logic                                  ret_pop,

  // Results port
  output logic                                  res_valid,
  input  logic                                  res_ready,
  output logic [31:0]                           res_header,
  output logic [PAYLOAD_WIDTH-1:0]              res_payload
);

  localparam int OUTSTANDING_WIDTH = $clog2(RETURN_DEPTH + 1);
  localparam int META_POINTER      = $clog2(RETURN_DEPTH);
  localparam int LANE_LAST         = RENORM_LATENCY - 1;
  localparam int BEAT_WIDTH        = 32 + PAYLOAD_WIDTH;
  localparam int SELECT_GROUPS     = BEAT_WIDTH / 16;

  typedef struct packed {
    logic [JOB_WIDTH-1:0] job;
    logic                 format;
    logic                 error;
    logic [ROW_WIDTH-1:0] row;
    logic                 last;
  } row_meta_t;

  typedef logic [RENORM_LANES-1:0][WORD_WIDTH-1:0] half_words_t;

  // Sequencer
  logic                           active;
  logic [JOB_WIDTH-1:0]           sequence_job;
  logic                           sequence_format;
  logic                           sequence_error;
  logic [ROW_WIDTH-1:0]           sequence_relative;
  logic [COUNT_WIDTH-1:0]         sequence_left;
  logic [OUTSTANDING_WIDTH-1:0]   outstanding;
  logic                           return_room;

  // Row descriptions in flight
  row_meta_t                      meta_entry [RETURN_DEPTH];
  logic [META_POINTER-1:0]        meta_read;
  logic [META_POINTER-1:0]        meta_write;
  row_meta_t                      meta_head;
  row_meta_t                      meta_issue;

  // Renormalizer pipeline
  logic                           advance;
  logic                           second_half;
  logic                           row_ready;
  logic                           fetch;
  logic                           lane_in_valid;
  logic                           lane_in_second;
  row_meta_t                      lane_in_meta;
  half_words_t                    lane_in_high;
  half_words_t                    lane_in_low;
  logic [RENORM_LATENCY-1:0]      lane_valid;
  logic [RENORM_LATENCY-1:0]      lane_second;
  row_meta_t                      lane_meta [RENORM_LATENCY];
  half_words_t                    lane_out_high;
  half_words_t                    lane_out_low;
  half_words_t                    hold_upper;
  half_words_t                    hold_lower;
  logic                           low_pending;
  row_meta_t                      low_meta;

  // Beats
  logic                           emit_valid;
  logic [31:0]                    emit_header;
  logic [PAYLOAD_WIDTH-1:0]       emit_payload;
  logic [BEAT_WIDTH-1:0]          entry_zero;
  logic [BEAT_WIDTH-1:0]          entry_one;
  logic [BEAT_WIDTH-1:0]          beat_out;
  logic                           buffer_full;
  logic                           write_pointer;
  logic [SELECT_GROUPS-1:0]       select_zero;
  logic [SELECT_GROUPS-1:0]       select_one;
  logic                           pop;
  logic                           last_leaves;

  // ---------------------------------------------------------------------------
  // Row sequencer
  // ---------------------------------------------------------------------------

  assign drain_start   = ~active & queue_valid & ~bist_stop;
  assign return_room   = outstanding < OUTSTANDING_WIDTH'(RETURN_DEPTH);
  assign drain_issue   = active & drain_credit_ok & return_room & ~bist_stop;
  assign drain_waiting = active;

  // A job being drained stops where it is once BIST holds the engine, so the
  // drain is quiet as soon as its issued rows are back, with rows still left.
  assign drain_quiet   = (~active | bist_stop) & (outstanding == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (drain_start) begin
      active <= 1'b1;
    end else if (drain_issue & (sequence_left == COUNT_WIDTH'(1))) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      sequence_job      <= queue_job;
      sequence_format   <= job_format[queue_job];
      sequence_error    <= job_error[queue_job];
      sequence_relative <= '0;
      sequence_left     <= job_count[queue_job];
      drain_row         <= job_base[queue_job];
    end else if (drain_issue) begin
      sequence_relative <= sequence_relative + ROW_WIDTH'(1);
      sequence_left     <= sequence_left - COUNT_WIDTH'(1);
      drain_row         <= drain_row + ROW_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_WIDTH'(drain_issue) - OUTSTANDING_WIDTH'(ret_pop);
    end
  end

  logic reset_applied;

  cre_reset_seen u_reset_seen (
    .clk   (clk),
    .reset (reset),
    .seen  (reset_applied)
  );

  return_bound : assert property (@(posedge clk) disable iff (reset || !reset_applied) outstanding <= OUTSTANDING_WIDTH'(RETURN_DEPTH));

  // ---------------------------------------------------------------------------
  // Row descriptions
  // ---------------------------------------------------------------------------

  assign meta_issue.job    = sequence_job;
  assign meta_issue.format = sequence_format;
  assign meta_issue.error  = sequence_error;
  assign meta_issue.row    = sequence_relative;
  assign meta_issue.last   = sequence_left == COUNT_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      meta_write <= '0;
      meta_read  <= '0;
    end else begin
      if (drain_issue) begin
        meta_write <= meta_write + META_POINTER'(1);
      end
      if (ret_pop) begin
        meta_read <= meta_read + META_POINTER'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_issue) begin
      meta_entry[meta_write] <= meta_issue;
    end
  end

  assign meta_head = meta_entry[meta_read];

  // ---------------------------------------------------------------------------
  // Lane feed
  // ---------------------------------------------------------------------------

  // The lanes have no enable, so their clocks are gated with the pipeline. A
  // full results buffer stops the whole pipeline, lanes included.
  assign advance = ~buffer_full;

  assign row_ready = &ret_valid;
  assign fetch     = advance & (second_half | row_ready);
  assign ret_pop   = advance & second_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_half   <= 1'b0;
      lane_in_valid <= 1'b0;
      lane_valid    <= '0;
      low_pending   <= 1'b0;
    end else if (advance) begin
      second_half   <= fetch & ~second_half;
      lane_in_valid <= fetch;
      lane_valid    <= {lane_valid[RENORM_LATENCY-2:0], lane_in_valid};
      low_pending   <= lane_valid[LANE_LAST] & lane_second[LANE_LAST];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      lane_in_second <= second_half;
    end
  end

  // The lane inputs load on every advance, so that the slices' return valids
  // reach only the valid and half flops. lane_in_valid marks the loads that
  // count, and the lanes and the beat assembly act only on those.
  always_ff @(posedge clk) begin
    if (advance) begin
      lane_in_meta <= meta_head;
      for (int lane = 0; lane < RENORM_LANES; lane++) begin
        if (second_half) begin
          lane_in_high[lane] <= ret_high[lane + RENORM_LANES];
          lane_in_low[lane]  <= ret_low[lane + RENORM_LANES];
        end else begin
          lane_in_high[lane] <= ret_high[lane];
          lane_in_low[lane]  <= ret_low[lane];
        end
      end
    end
  end

  // Row description and half travel beside the lanes, one step per stage
  always_ff @(posedge clk) begin
    if (advance) begin
      lane_second  <= {lane_second[RENORM_LATENCY-2:0], lane_in_second};
      lane_meta[0] <= lane_in_meta;
      for (int stage = 1; stage < RENORM_LATENCY; stage++) begin
        lane_meta[stage] <= lane_meta[stage-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Renormalizer lanes
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < RENORM_LANES; lane++) begin : g_lane
    cre_renorm_lane #(
      .CLOCK_GATES  (1'b1),
      .ORDER_STAGE  (RENORM_ORDER_STAGE),
      .ALIGN_STAGE  (RENORM_ALIGN_STAGE),
      .ADD_STAGE    (RENORM_ADD_STAGE),
      .ROUND_STAGE  (RENORM_ROUND_STAGE),
      .OUTPUT_STAGE (RENORM_OUTPUT_STAGE)
    ) u_lane (
      .clk         (clk),
      .enable      (advance),
      .test_enable (test_mode),
      .format      (lane_in_meta.format),
      .in_high     (lane_in_high[lane]),
      .in_low      (lane_in_low[lane]),
      .out_high    (lane_out_high[lane]),
      .out_low     (lane_out_low[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------

  // The first half waits in the hold register. When the second half arrives
  // the high beat leaves, and the upper hold takes the second half's low words.
  always_ff @(posedge clk) begin
    if (advance & lane_valid[LANE_LAST]) begin
      if (lane_second[LANE_LAST]) begin
        hold_upper <= lane_out_low;
      end else begin
        hold_upper <= lane_out_high;
        hold_lower <= lane_out_low;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance & lane_valid[LANE_LAST] & lane_second[LANE_LAST]) begin
      low_meta <= lane_meta[LANE_LAST];
    end
  end

  assign emit_valid = advance & ((lane_valid[LANE_LAST] & lane_second[LANE_LAST]) | low_pending);

  always_comb begin
    emit_header = '0;
    if (low_pending) begin
      emit_header[4:0]  = low_meta.job;
      emit_header[5]    = low_meta.format;
      emit_header[6]    = 1'b1;
      emit_header[7]    = low_meta.error;
      emit_header[15:8] = low_meta.row;
      emit_header[16]   = low_meta.last;
      emit_payload      = {hold_upper, hold_lower};
    end else begin
      emit_header[4:0]  = lane_meta[LANE_LAST].job;
      emit_header[5]    = lane_meta[LANE_LAST].format;
      emit_header[6]    = 1'b0;
      emit_header[7]    = lane_meta[LANE_LAST].error;
      emit_header[15:8] = lane_meta[LANE_LAST].row;
      emit_header[16]   = 1'b0;
      emit_payload      = {lane_out_high, hold_upper};
    end
  end

  // ---------------------------------------------------------------------------
  // Results buffer
  // ---------------------------------------------------------------------------

  // Two entries, written from the beat assembly and read through AND-OR
  // multiplexers. res_ready moves only the read selects, the valid and full
  // flags and the done flag, so it does not reach the 544 data flops, and
  // each next state is prepared from flops for res_ready to pick. The read
  // select is kept one-hot in one pair of flops for every 16 output bits, so
  // each flop drives a multiplexer group directly.
  assign pop = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid     <= 1'b0;
      buffer_full   <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      res_valid     <= res_ready ? (buffer_full | emit_valid) : (res_valid | emit_valid);
      buffer_full   <= res_ready ? 1'b0 : (buffer_full | (res_valid & emit_valid));
      write_pointer <= write_pointer ^ emit_valid;
    end
  end

  // Each flop toggles on itself, so synthesis keeps the copies apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      select_zero <= '1;
      select_one  <= '0;
    end else if (res_ready) begin
      select_zero <= select_zero ^ {SELECT_GROUPS{res_valid}};
      select_one  <= select_one ^ {SELECT_GROUPS{res_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (emit_valid & ~write_pointer) begin
      entry_zero <= {emit_header, emit_payload};
    end
    if (emit_valid & write_pointer) begin
      entry_one <= {emit_header, emit_payload};
    end
  end

  for (genvar group = 0; group < SELECT_GROUPS; group++) begin : g_read
    assign beat_out[16*group+:16] = ({16{select_zero[group]}} & entry_zero[16*group+:16]) | ({16{select_one[group]}} & entry_one[16*group+:16]);
  end

  assign {res_header, res_payload} = beat_out;

  // ---------------------------------------------------------------------------
  // Job completion
  // ---------------------------------------------------------------------------

  assign last_leaves = pop & res_header[16];

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_finish <= 1'b0;
    end else begin
      drain_finish <= last_leaves;
    end
  end

  always_ff @(posedge clk) begin
    drain_finish_job <= res_header[4:0];
  end

endmodule
