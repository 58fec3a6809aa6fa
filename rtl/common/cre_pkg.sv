// -----------------------------------------------------------------------------
// cre_pkg.sv  Engine-wide sizes, codes and register addresses
// -----------------------------------------------------------------------------

package cre_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  // Seven slices would give one slice two words of every beat, so only 8 (or 6
  // with another steering) is a legal value.
  localparam int NUM_SLICES    = 8;
  localparam int NUM_COLUMNS   = NUM_SLICES / 2;
  localparam int NUM_JOBS      = 32;
  localparam int NUM_ROWS      = 256;
  localparam int QUEUE_DEPTH   = 8;
  localparam int RETURN_DEPTH  = 8;
  localparam int MACROS        = 4;
  localparam int MACRO_ROWS    = 128;
  localparam int RENORM_LANES  = 4;
  localparam int SETTLE_CYCLES = 4;

  // Drain renormalizer stages. The lane adds its own output register after
  // the two-sum's normalization, so the two-sum needs no output stage.
  localparam bit RENORM_ORDER_STAGE  = 1'b1;
  localparam bit RENORM_ALIGN_STAGE  = 1'b1;
  localparam bit RENORM_ADD_STAGE    = 1'b1;
  localparam bit RENORM_ROUND_STAGE  = 1'b1;
  localparam bit RENORM_OUTPUT_STAGE = 1'b0;
  localparam int RENORM_LATENCY      = int'(RENORM_ORDER_STAGE) + int'(RENORM_ALIGN_STAGE) + int'(RENORM_ADD_STAGE) + int'(RENORM_ROUND_STAGE) + int'(RENORM_OUTPUT_STAGE) + 1;

  localparam int JOB_WIDTH     = 5;
  localparam int ROW_WIDTH     = 8;
  localparam int COUNT_WIDTH   = 9;
  localparam int BEATS_WIDTH   = 16;
  localparam int CREDIT_WIDTH  = 4;
  localparam int WORD_WIDTH    = 64;
  localparam int PAYLOAD_WIDTH = NUM_SLICES * WORD_WIDTH;

  localparam logic [31:0] CHIP_ID = 32'h1C4E_0001;

  // ---------------------------------------------------------------------------
  // Job states and open outcomes
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    JOB_IDLE     = 2'd0,
    JOB_OPEN     = 2'd1,
    JOB_FINISHED = 2'd2,
    JOB_DRAINING = 2'd3
  } job_state_t;

  typedef enum logic [1:0] {
    OPEN_ACCEPTED = 2'd0,
    OPEN_OVERLAP  = 2'd1,
    OPEN_BUSY     = 2'd2,
    OPEN_BAD      = 2'd3
  } open_code_t;

  // ---------------------------------------------------------------------------
  // Register map (byte addresses)
  // ---------------------------------------------------------------------------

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

  localparam logic [1:0]  RESP_OKAY         = 2'b00;
  localparam logic [1:0]  RESP_SLVERR       = 2'b10;

  // ---------------------------------------------------------------------------
  // Test access port
  // ---------------------------------------------------------------------------

  localparam logic [3:0]  IR_IDCODE         = 4'b0001;
  localparam logic [3:0]  IR_BYPASS         = 4'b1111;
  localparam logic [3:0]  IR_MBIST_START    = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS   = 4'b1001;

endpackage
