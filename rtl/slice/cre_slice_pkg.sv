// -----------------------------------------------------------------------------
// cre_slice_pkg.sv  Slice operation type and pipeline distances
// -----------------------------------------------------------------------------

package cre_slice_pkg;

  import cre_pkg::ROW_WIDTH;

  // Adder registers, operand register to write-back register
  localparam int ADDER_LATENCY  = 7;

  // Distances from issue: the read stage, the adder, then the WB register
  localparam int WRITE_DISTANCE = ADDER_LATENCY + 2;
  localparam int STALL_DISTANCE = WRITE_DISTANCE - 1;
  localparam int TRACK_DISTANCE = WRITE_DISTANCE + 1;

  // Macro address, row bits 7:1
  localparam int ADDRESS_WIDTH  = ROW_WIDTH - 1;

  typedef struct packed {
    logic                 drain;
    logic                 format;
    logic [ROW_WIDTH-1:0] row;
    logic [63:0]          data;
  } slice_op_t;

endpackage
