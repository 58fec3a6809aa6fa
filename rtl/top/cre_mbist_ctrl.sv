// -----------------------------------------------------------------------------
// cre_mbist_ctrl.sv  March C- controller for every macro
// -----------------------------------------------------------------------------

module cre_mbist_ctrl
  import cre_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              reset_sampled,
  input  logic                              core_phase,
  input  logic                              core_ready,

  // Start requests
  input  logic                              start_register,
  input  logic                              start_tap,
  output logic                              tap_taken,

  // Quiet engine
  input  logic                              slices_idle,
  input  logic                              top_quiet,
  output logic                              bist_hold,

  // Collars
  output logic                              bist_select,
  output logic                              bist_write,
  output logic                              bist_read,
  output logic [6:0]                        bist_address,
  output logic                              bist_data,
  output logic                              bist_compare,
  output logic                              bist_expect,
  input  logic [NUM_SLICES-1:0][MACROS-1:0] bist_fail,

  // Status
  output logic                              busy,
  output logic                              done,
  output logic [NUM_SLICES*MACROS-1:0]      fail_map
);

  localparam int LAST_ELEMENT = 5;
  localparam int FLUSH_CYCLES = 8;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_WAIT,
    BIST_SETTLE,
    BIST_RUN,
    BIST_FLUSH,
    BIST_DONE
  } bist_state_t;

  bist_state_t  state;
  logic         start;
  logic [2:0]   quiet;
  logic [3:0]   wait_count;
  logic [2:0]   element;
  logic [6:0]   address;
  logic         write_step;
  logic         element_reads;
  logic         element_down;
  logic         read_background;
  logic         write_background;
  logic         step_read;
  logic         element_end;

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  // The TAP request toggles once for each start, and a run starts on any
  // change of it. The copy has no reset and follows the request through every
  // core reset, so it settles on the request's power-up value during the joint
  // reset and only a later change starts a run. rst_n also clears the request,
  // and the change could be taken as a start at the third clk edge, ahead of
  // the core's own reset. The reset's first delay flop masks it from there on.
  always_ff @(posedge clk) begin
    tap_taken <= start_tap;
  end

  assign start = (core_phase & start_register) | ((start_tap ^ tap_taken) & ~reset_sampled);

  // Idle flags from the slices lag their pipelines by two cycles. An operation
  // also spends a cycle in a north stage, after the ingress and before its
  // slice can flag it, so quiet must hold for three cycles in a row.
  always_ff @(posedge clk) begin
    if (reset) begin
      quiet <= 3'b000;
    end else begin
      quiet <= {quiet[1:0], slices_idle & top_quiet & core_ready};
    end
  end

  // ---------------------------------------------------------------------------
  // March C- elements
  // ---------------------------------------------------------------------------

  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  always_comb begin
    element_reads    = element != 3'd0;
    element_down     = (element == 3'd3) | (element == 3'd4);
    read_background  = (element == 3'd2) | (element == 3'd4);
    write_background = (element == 3'd1) | (element == 3'd3);
  end

  assign step_read   = element_reads & ~write_step;
  assign element_end = (element_down ? (address == 7'd0) : (address == 7'(MACRO_ROWS - 1))) & (step_read ? (element == 3'(LAST_ELEMENT)) : 1'b1);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= BIST_IDLE;
      wait_count <= '0;
      element    <= '0;
      address    <= '0;
      write_step <= 1'b0;
    end else begin
      case (state)
        BIST_IDLE, BIST_DONE: begin
          if (start) begin
            state <= BIST_WAIT;
          end
        end
        BIST_WAIT: begin
          wait_count <= '0;
          if (&quiet) begin
            state <= BIST_SETTLE;
          end
        end
        BIST_SETTLE: begin
          wait_count <= wait_count + 4'd1;
          element    <= '0;
          address    <= '0;
          write_step <= 1'b0;
          if (wait_count == 4'(SETTLE_CYCLES - 1)) begin
            state <= BIST_RUN;
          end
        end
        BIST_RUN: begin
          wait_count <= '0;
          if (step_read) begin
            write_step <= element != 3'(LAST_ELEMENT);
            if (element_end) begin
              state <= BIST_FLUSH;
            end else if (element == 3'(LAST_ELEMENT)) begin
              address <= address + 7'd1;
            end
          end else begin
            write_step <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? 7'(MACRO_ROWS - 1) : 7'd0;
            end else if (element_down) begin
              address <= address - 7'd1;
            end else begin
              address <= address + 7'd1;
            end
          end
        end
        BIST_FLUSH: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(FLUSH_CYCLES - 1)) begin
            state <= BIST_DONE;
          end
        end
        default: begin
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Collar controls
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_select  <= 1'b0;
      bist_write   <= 1'b0;
      bist_read    <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      bist_select  <= (state == BIST_SETTLE) | (state == BIST_RUN) | (state == BIST_FLUSH);
      bist_write   <= (state == BIST_RUN) & ~step_read;
      bist_read    <= (state == BIST_RUN) & step_read;
      bist_compare <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_address <= address;
    bist_data    <= step_read ? read_background : write_background;
    bist_expect  <= bist_data;
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // The port stays closed after a run, because the accumulators are gone and
  // only a core reset makes the engine usable again.
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_hold <= 1'b0;
      busy      <= 1'b0;
      done      <= 1'b0;
    end else begin
      bist_hold <= bist_hold | start;
      busy      <= (state != BIST_IDLE) & (state != BIST_DONE);
      done      <= state == BIST_DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_map <= '0;
    end else begin
      fail_map <= bist_fail;
    end
  end

endmodule
