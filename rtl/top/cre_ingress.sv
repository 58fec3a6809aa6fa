// -----------------------------------------------------------------------------
// cre_ingress.sv  Contributions port, beat checks, slice staging, credits
// -----------------------------------------------------------------------------

module cre_ingress
  import cre_pkg::*;
#(
  parameter logic [NUM_SLICES-1:0] STAGED     = '0,
  parameter int                    HOLD_DEPTH = 0
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   reset_early,
  input  logic                                   core_ready,
  input  logic                                   bist_hold,

  // Contributions port
  input  logic                                   ctb_valid,
  output logic                                   ctb_ready,
  input  logic [31:0]                            ctb_header,
  input  logic [PAYLOAD_WIDTH-1:0]               ctb_payload,

  // Job lookup
  input  logic [NUM_JOBS-1:0][1:0]               job_state,
  input  logic [NUM_JOBS-1:0]                    job_format,
  input  logic [NUM_JOBS-1:0][ROW_WIDTH-1:0]     job_base,
  input  logic [NUM_JOBS-1:0][COUNT_WIDTH-1:0]   job_count,

  // Beat outcome to the job table
  output logic                                   beat_valid,
  output logic [JOB_WIDTH-1:0]                   beat_job,
  output logic                                   beat_malformed,
  output logic                                   beat_dropped,

  // Drain operations
  input  logic                                   drain_waiting,
  input  logic                                   drain_issue,
  input  logic [ROW_WIDTH-1:0]                   drain_row,
  output logic                                   drain_credit_ok,

  // Slice side
  output logic [NUM_SLICES-1:0]                  slice_reset,
  output logic [NUM_SLICES-1:0]                  upd_valid,
  output logic [NUM_SLICES-1:0]                  upd_format,
  output logic [NUM_SLICES-1:0][ROW_WIDTH-1:0]   upd_row,
  output logic [NUM_SLICES-1:0][WORD_WIDTH-1:0]  upd_data,
  output logic [NUM_SLICES-1:0]                  drn_valid,
  output logic [NUM_SLICES-1:0][ROW_WIDTH-1:0]   drn_row,
  input  logic [NUM_SLICES-1:0][1:0]             credit_return,

  output logic                                   empty
);

  localparam int SUM_WIDTH = CREDIT_WIDTH + 2;

  logic                                  p0_valid;
  logic [31:0]                           p0_header;
  logic [PAYLOAD_WIDTH-1:0]              p0_payload;

  logic [JOB_WIDTH-1:0]                  header_job;
  logic                                  header_format;
  logic [1:0]                            header_reserved;
  logic [NUM_SLICES-1:0]                 header_enable;
  logic [15:0]                           header_offset;

  logic                                  lookup_open;
  logic                                  lookup_format;
  logic [ROW_WIDTH-1:0]                  lookup_base;
  logic [COUNT_WIDTH-1:0]                lookup_count;

  logic                                  misaligned;
  logic [12:0]                           beat_index;
  logic                                  out_of_range;
  logic                                  send;
  logic [ROW_WIDTH-1:0]                  slice_row;

  logic [NUM_SLICES-1:0]                 refund;
  logic [NUM_SLICES-1:0][CREDIT_WIDTH-1:0] credit;
  logic signed [SUM_WIDTH-1:0]           credit_kept [NUM_SLICES];
  logic signed [SUM_WIDTH-1:0]           credit_charged [NUM_SLICES];
  logic [NUM_SLICES-1:0]                 room_kept;
  logic [NUM_SLICES-1:0]                 room_charged;
  logic [NUM_SLICES-1:0]                 drain_room;
  logic                                  accept;
  logic [NUM_COLUMNS-1:0]                column_reset;

  // ---------------------------------------------------------------------------
  // P0 port register
  // ---------------------------------------------------------------------------

  assign accept = ctb_valid & ctb_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= accept;
    end
  end

  // Payload and header capture every cycle, so ctb_valid loads one flop only.
  always_ff @(posedge clk) begin
    p0_header  <= ctb_header;
    p0_payload <= ctb_payload;
  end

  // ---------------------------------------------------------------------------
  // P1 job lookup and checks
  // ---------------------------------------------------------------------------

  assign header_job      = p0_header[4:0];
  assign header_format   = p0_header[5];
  assign header_reserved = p0_header[7:6];
  assign header_enable   = p0_header[15:8];
  assign header_offset   = p0_header[31:16];

  assign lookup_open   = job_state[header_job] == JOB_OPEN;
  assign lookup_format = job_format[header_job];
  assign lookup_base   = job_base[header_job];
  assign lookup_count  = job_count[header_job];

  always_comb begin
    if (header_format) begin
      misaligned = header_offset[2:0] != 3'd0;
      beat_index = header_offset[15:3];
    end else begin
      misaligned = header_offset[3:0] != 4'd0;
      beat_index = {1'b0, header_offset[15:4]};
    end
  end

  assign out_of_range   = beat_index >= 13'(lookup_count);
  assign beat_malformed = (header_format != lookup_format) | (header_reserved != 2'd0) | misaligned | out_of_range;

  assign beat_valid   = p0_valid;
  assign beat_job     = header_job;
  assign beat_dropped = p0_valid & ~(lookup_open & ~beat_malformed);
  assign send         = p0_valid & lookup_open & ~beat_malformed;
  assign slice_row    = lookup_base + beat_index[ROW_WIDTH-1:0];

  // ---------------------------------------------------------------------------
  // Staging at the slice columns
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    column_reset <= {NUM_COLUMNS{reset}};
  end

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_stage
    assign slice_reset[slice] = column_reset[slice / 2];

    always_ff @(posedge clk) begin
      if (reset) begin
        upd_valid[slice] <= 1'b0;
        drn_valid[slice] <= 1'b0;
        refund[slice]    <= 1'b0;
      end else begin
        upd_valid[slice] <= send & header_enable[slice];
        drn_valid[slice] <= drain_issue;
        refund[slice]    <= p0_valid & ~(send & header_enable[slice]);
      end
    end

    always_ff @(posedge clk) begin
      upd_format[slice] <= header_format;
      upd_row[slice]    <= slice_row;
      upd_data[slice]   <= p0_payload[WORD_WIDTH*slice +: WORD_WIDTH];
      drn_row[slice]    <= drain_row;
    end
  end

  assign empty = ~p0_valid & ~(|upd_valid) & ~(|drn_valid);

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  logic reset_applied;

  cre_reset_seen u_reset_seen (
    .clk   (clk),
    .reset (reset),
    .seen  (reset_applied)
  );

  // The counter charges a beat one cycle after its acceptance, from the P0
  // valid flop, so ctb_valid stays out of the counters. The counter therefore
  // holds one credit too many while a beat waits in P0, which every use below
  // takes off again. ctb_valid only selects between two outcomes prepared
  // from flops on its way to ctb_ready.
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_credit
    // The slice already registers its credit return, so it is counted here
    // without a second flop. With one more cycle in the loop, eight credits
    // did not cover updates and drains at full rate. A staged slice's loop is
    // two cycles longer, so it also gets the credits of its stage's holds.
    localparam int CREDITS = QUEUE_DEPTH + (STAGED[slice] ? HOLD_DEPTH : 0);

    assign credit_kept[slice]    = $signed({2'b00, credit[slice]}) - $signed(SUM_WIDTH'(p0_valid)) - $signed(SUM_WIDTH'(drain_issue)) + $signed(SUM_WIDTH'(refund[slice])) + $signed(SUM_WIDTH'(credit_return[slice]));
    assign credit_charged[slice] = credit_kept[slice] - $signed(SUM_WIDTH'(1));

    // A waiting drain keeps one credit back from the port, so drains are never
    // starved by a saturated contributions port.
    assign room_kept[slice]    = credit_kept[slice] > $signed(SUM_WIDTH'(drain_waiting));
    assign room_charged[slice] = credit_charged[slice] > $signed(SUM_WIDTH'(drain_waiting));
    assign drain_room[slice]   = credit[slice] > CREDIT_WIDTH'(ctb_ready) + CREDIT_WIDTH'(p0_valid);

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[slice] <= CREDIT_WIDTH'(CREDITS);
      end else begin
        credit[slice] <= credit_kept[slice][CREDIT_WIDTH-1:0];
      end
    end

    credit_floor : assert property (@(posedge clk) disable iff (reset || !reset_applied) (accept ? credit_charged[slice] : credit_kept[slice]) >= $signed(SUM_WIDTH'(0)));
    credit_ceiling : assert property (@(posedge clk) disable iff (reset || !reset_applied) credit_kept[slice] <= $signed(SUM_WIDTH'(CREDITS)));
  end

  assign drain_credit_ok = &drain_room;

  always_ff @(posedge clk) begin
    if (reset_early) begin
      ctb_ready <= 1'b0;
    end else if (accept) begin
      ctb_ready <= core_ready & ~bist_hold & (&room_charged);
    end else begin
      ctb_ready <= core_ready & ~bist_hold & (&room_kept);
    end
  end

endmodule
