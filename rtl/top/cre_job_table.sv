// -----------------------------------------------------------------------------
// cre_job_table.sv  Job states, open decisions and drain queue
// -----------------------------------------------------------------------------

module cre_job_table
  import cre_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  core_phase,

  // Beats at P1
  input  logic                                  beat_valid,
  input  logic [JOB_WIDTH-1:0]                  beat_job,
  input  logic                                  beat_malformed,
  input  logic                                  beat_dropped,

  // Open command, held for one clk_reg cycle
  input  logic                                  open_request,
  input  logic [JOB_WIDTH-1:0]                  open_job,
  input  logic                                  open_format,
  input  logic [ROW_WIDTH-1:0]                  open_base,
  input  logic [COUNT_WIDTH-1:0]                open_count,
  input  logic [BEATS_WIDTH-1:0]                open_expect,
  output logic                                  open_busy,
  output logic                                  open_valid,
  output logic [1:0]                            open_code,
  output logic [JOB_WIDTH-1:0]                  open_result_job,

  // Done clear, held for one clk_reg cycle
  input  logic                                  done_clear_request,
  input  logic [NUM_JOBS-1:0]                   done_clear_mask,

  // Drain
  output logic                                  queue_valid,
  output logic [JOB_WIDTH-1:0]                  queue_job,
  input  logic                                  drain_start,
  input  logic                                  drain_finish,
  input  logic [JOB_WIDTH-1:0]                  drain_finish_job,

  // Status
  output logic [NUM_JOBS-1:0][1:0]              job_state,
  output logic [NUM_JOBS-1:0]                   job_format,
  output logic [NUM_JOBS-1:0][ROW_WIDTH-1:0]    job_base,
  output logic [NUM_JOBS-1:0][COUNT_WIDTH-1:0]  job_count,
  output logic [NUM_JOBS-1:0][BEATS_WIDTH-1:0]  job_expect,
  output logic [NUM_JOBS-1:0][BEATS_WIDTH-1:0]  job_received,
  output logic [NUM_JOBS-1:0]                   job_error,
  output logic [NUM_JOBS-1:0]                   job_done,
  output logic [31:0]                           dropped
);

  localparam int QUEUE_POINTER = JOB_WIDTH;

  logic [NUM_JOBS-1:0][COUNT_WIDTH-1:0] job_end;
  logic [NUM_JOBS-1:0]                  job_active;
  logic [NUM_JOBS-1:0]                  job_hit;
  logic [NUM_JOBS-1:0]                  job_last;
  logic [NUM_JOBS-1:0]                  job_open_apply;
  logic [NUM_JOBS-1:0]                  job_drain_start;
  logic [NUM_JOBS-1:0]                  job_drain_finish;
  logic [NUM_JOBS-1:0]                  done_clear;

  logic                                 finish_valid;
  logic [JOB_WIDTH-1:0]                 finish_job;
  logic                                 dropped_event;

  logic [1:0]                           open_step;
  logic [JOB_WIDTH-1:0]                 request_job;
  logic                                 request_format;
  logic [ROW_WIDTH-1:0]                 request_base;
  logic [COUNT_WIDTH-1:0]               request_count;
  logic [BEATS_WIDTH-1:0]               request_expect;
  logic [COUNT_WIDTH:0]                 request_end;
  logic [NUM_JOBS-1:0]                  overlap;
  logic                                 request_busy;
  logic                                 request_bad;
  logic                                 open_accept;

  logic [NUM_JOBS-1:0][JOB_WIDTH-1:0]   queue_entry;
  logic [QUEUE_POINTER-1:0]             queue_read;
  logic [QUEUE_POINTER-1:0]             queue_write;
  logic [QUEUE_POINTER:0]               queue_fill;

  // ---------------------------------------------------------------------------
  // Beat accounting
  // ---------------------------------------------------------------------------

  for (genvar job = 0; job < NUM_JOBS; job++) begin : g_hit
    assign job_active[job] = job_state[job] != JOB_IDLE;
    assign job_hit[job]    = beat_valid & (beat_job == JOB_WIDTH'(job)) & (job_state[job] == JOB_OPEN);
    assign job_last[job]   = (job_received[job] + BEATS_WIDTH'(1)) == job_expect[job];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_valid  <= 1'b0;
      dropped_event <= 1'b0;
    end else begin
      finish_valid  <= |(job_hit & job_last);
      dropped_event <= beat_dropped;
    end
  end

  always_ff @(posedge clk) begin
    finish_job <= beat_job;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped <= 32'd0;
    end else if (dropped_event) begin
      dropped <= dropped + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Open decision
  // ---------------------------------------------------------------------------

  // The request is held for two clk cycles, and is taken only in the second,
  // so that it acts exactly once. Jobs can only leave the active states while
  // the check runs, so the snapshot never accepts a conflicting open.
  always_ff @(posedge clk) begin
    if (reset) begin
      open_step <= 2'd0;
    end else begin
      case (open_step)
        2'd0: begin
          if (core_phase & open_request) begin
            open_step <= 2'd1;
          end
        end
        2'd1: begin
          open_step <= 2'd2;
        end
        default: begin
          open_step <= 2'd0;
        end
      endcase
    end
  end

  assign open_busy = open_step != 2'd0;

  always_ff @(posedge clk) begin
    if (open_step == 2'd0) begin
      request_job    <= open_job;
      request_format <= open_format;
      request_base   <= open_base;
      request_count  <= open_count;
      request_expect <= open_expect;
      request_end    <= (COUNT_WIDTH + 1)'(open_base) + (COUNT_WIDTH + 1)'(open_count);
    end
  end

  always_ff @(posedge clk) begin
    for (int job = 0; job < NUM_JOBS; job++) begin
      overlap[job] <= job_active[job] & ((COUNT_WIDTH)'(request_base) < job_end[job]) & ((COUNT_WIDTH + 1)'(job_base[job]) < request_end);
    end
    request_busy <= job_active[request_job];
    request_bad  <= (request_count == '0) | (request_end > (COUNT_WIDTH + 1)'(NUM_ROWS)) | (request_expect == '0);
  end

  assign open_accept = (open_step == 2'd2) & ~request_busy & ~request_bad & ~(|overlap);

  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid      <= 1'b0;
      open_code       <= OPEN_ACCEPTED;
      open_result_job <= '0;
    end else if (open_step == 2'd2) begin
      open_valid      <= 1'b1;
      open_result_job <= request_job;
      if (request_busy) begin
        open_code <= OPEN_BUSY;
      end else if (request_bad) begin
        open_code <= OPEN_BAD;
      end else if (|overlap) begin
        open_code <= OPEN_OVERLAP;
      end else begin
        open_code <= OPEN_ACCEPTED;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Job entries
  // ---------------------------------------------------------------------------

  for (genvar job = 0; job < NUM_JOBS; job++) begin : g_job
    assign job_open_apply[job]   = open_accept & (request_job == JOB_WIDTH'(job));
    assign job_drain_start[job]  = drain_start & (queue_job == JOB_WIDTH'(job));
    assign job_drain_finish[job] = drain_finish & (drain_finish_job == JOB_WIDTH'(job));
    assign done_clear[job]       = core_phase & done_clear_request & done_clear_mask[job];

    always_ff @(posedge clk) begin
      if (reset) begin
        job_state[job] <= JOB_IDLE;
      end else if (job_open_apply[job]) begin
        job_state[job] <= JOB_OPEN;
      end else if (job_hit[job] & job_last[job]) begin
        job_state[job] <= JOB_FINISHED;
      end else if (job_drain_start[job]) begin
        job_state[job] <= JOB_DRAINING;
      end else if (job_drain_finish[job]) begin
        job_state[job] <= JOB_IDLE;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        job_error[job]    <= 1'b0;
        job_received[job] <= '0;
      end else if (job_open_apply[job]) begin
        job_error[job]    <= 1'b0;
        job_received[job] <= '0;
      end else if (job_hit[job]) begin
        job_error[job]    <= job_error[job] | beat_malformed;
        job_received[job] <= job_received[job] + BEATS_WIDTH'(1);
      end
    end

    // A done set and a software clear in one cycle leave the bit set.
    always_ff @(posedge clk) begin
      if (reset) begin
        job_done[job] <= 1'b0;
      end else if (job_drain_finish[job]) begin
        job_done[job] <= 1'b1;
      end else if (job_open_apply[job] | done_clear[job]) begin
        job_done[job] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        job_format[job] <= 1'b0;
        job_base[job]   <= '0;
        job_count[job]  <= '0;
        job_end[job]    <= '0;
        job_expect[job] <= '0;
      end else if (job_open_apply[job]) begin
        job_format[job] <= request_format;
        job_base[job]   <= request_base;
        job_count[job]  <= request_count;
        job_end[job]    <= request_end[COUNT_WIDTH-1:0];
        job_expect[job] <= request_expect;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain queue
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_fill  <= '0;
    end else begin
      if (finish_valid) begin
        queue_write <= queue_write + QUEUE_POINTER'(1);
      end
      if (drain_start) begin
        queue_read <= queue_read + QUEUE_POINTER'(1);
      end
      queue_fill <= queue_fill + (QUEUE_POINTER + 1)'(finish_valid) - (QUEUE_POINTER + 1)'(drain_start);
    end
  end

  always_ff @(posedge clk) begin
    if (finish_valid) begin
      queue_entry[queue_write] <= finish_job;
    end
  end

  assign queue_valid = queue_fill != '0;
  assign queue_job   = queue_entry[queue_read];

  logic reset_applied;

  cre_reset_seen u_reset_seen (
    .clk   (clk),
    .reset (reset),
    .seen  (reset_applied)
  );

  queue_bound : assert property (@(posedge clk) disable iff (reset || !reset_applied) !(finish_valid && queue_fill == (QUEUE_POINTER + 1)'(NUM_JOBS)));

endmodule
