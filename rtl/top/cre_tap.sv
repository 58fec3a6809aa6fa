// -----------------------------------------------------------------------------
// cre_tap.sv  IEEE 1149.1 test access port controller
// -----------------------------------------------------------------------------

module cre_tap
  import cre_pkg::*;
(
  input  logic                         tck,
  input  logic                         trst_n,
  input  logic                         reset,
  input  logic                         start_reset,
  input  logic                         tms,
  input  logic                         tdi,
  output logic                         tdo,

  // Memory BIST
  output logic                         start_request,
  input  logic                         start_taken,
  input  logic                         mbist_busy,
  input  logic                         mbist_done,
  input  logic [NUM_SLICES*MACROS-1:0] mbist_fail
);

  localparam int DR_WIDTH = 2 + NUM_SLICES * MACROS;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t          state;
  tap_state_t          state_next;
  logic [3:0]          instruction;
  logic [3:0]          ir_shift;
  logic [DR_WIDTH-1:0] dr_shift;
  logic [DR_WIDTH-1:0] dr_shifted;
  logic                start_pending;
  logic                start_armed;

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // trst_n resets the controller, the instruction register and tdo at once,
  // without tck. The synchronizer's copy holds them for two tck edges after
  // the release, so that the release is synchronous. The raw pin is the
  // asynchronous reset, not the synchronizer's output, because that output
  // can be asserted from power-up and then gives the flops no edge in a
  // gate-level simulation from an all-ones start.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else if (reset) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      ir_shift    <= IR_IDCODE;
    end else if (reset | (state == TEST_LOGIC_RESET)) begin
      instruction <= IR_IDCODE;
      ir_shift    <= IR_IDCODE;
    end else begin
      case (state)
        CAPTURE_IR: ir_shift <= IR_IDCODE;
        SHIFT_IR:   ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:  instruction <= ir_shift;
        default:    ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  // Unassigned codes select the bypass bit.
  always_comb begin
    dr_shifted = dr_shift >> 1;
    case (instruction)
      IR_IDCODE:       dr_shifted[31] = tdi;
      IR_MBIST_STATUS: dr_shifted[DR_WIDTH-1] = tdi;
      default:         dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= DR_WIDTH'(CHIP_ID);
        IR_MBIST_STATUS: dr_shift <= {mbist_fail, mbist_done, mbist_busy};
        IR_MBIST_START:  dr_shift <= DR_WIDTH'(start_pending);
        IR_BYPASS:       dr_shift <= '0;
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory BIST start
  // ---------------------------------------------------------------------------

  // Each Update-DR with 1 toggles the request, and the core starts a run on
  // each change. start_taken is the core's copy, read as a static signal
  // because clk is stopped while tck runs. A pending request takes no second
  // toggle, so two updates before clk runs give one run, not none. A TAP reset
  // leaves the request standing, and only a core reset clears it.
  assign start_pending = start_request ^ start_taken;

  always_ff @(posedge tck or posedge start_reset) begin
    if (start_reset) begin
      start_request <= 1'b0;
    end else if ((state == UPDATE_DR) & (instruction == IR_MBIST_START) & dr_shift[0] & ~start_pending & start_armed) begin
      start_request <= ~start_request;
    end
  end

  // Without trst_n at power-up the controller starts in any state, and the
  // tms sequence that takes it to Test-Logic-Reset can pass Update-DR of a
  // random MBIST_START with 1 on the way. A start is therefore taken only
  // after the controller has been in Run-Test/Idle or Test-Logic-Reset since
  // the last core reset, which no path to Update-DR with tms at 1 visits.
  always_ff @(posedge tck or posedge start_reset) begin
    if (start_reset) begin
      start_armed <= 1'b0;
    end else if ((state == TEST_LOGIC_RESET) | (state == RUN_TEST_IDLE)) begin
      start_armed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (reset) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
