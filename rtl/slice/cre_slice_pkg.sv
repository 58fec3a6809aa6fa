// -----------------------------------------------------------------------------
// cre_slice_pkg.sv  Slice operation type and pipeline distances
// -----------------------------------------------------------------------------

package cre_slice_pkg;

  import cre_pkg::ROW_WIDTH;

  // Distances from issue, fixed by the adder's seven cycles
  localparam int STALL_DISTANCE = 7;
  localparam int WRITE_DISTANCE = 8;
  localparam int TRACK_DISTANCE = 9;

  // Macro address, row bits 7:1
  localparam int ADDRESS_WIDTH  = ROW_WIDTH - 1;

  typedef struct packed {
    logic                 drain;
    logic                 format;
    logic [ROW_WIDTH-1:0] row;
    logic [63:0]          data;
  } slice_op_t;

endpackage
