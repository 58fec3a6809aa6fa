// -----------------------------------------------------------------------------
// cre_fp_lzc.sv  Leading-zero count, balanced tree
// -----------------------------------------------------------------------------
module cre_fp_lzc #(
  parameter  int WIDTH       = 64,
  localparam int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       data,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int PADDED = 1 << COUNT_WIDTH;

  // A one placed below the data makes an all-zero word count WIDTH.
  logic [PADDED-1:0] padded;

  assign padded = PADDED'({data, 1'b1}) << (PADDED - WIDTH - 1);

  // Merge tree
  for (genvar level = 0; level <= COUNT_WIDTH; level++) begin : g_level
    localparam int NODES = PADDED >> level;
    logic [NODES-1:0]                  zero;
    logic [NODES-1:0][COUNT_WIDTH-1:0] partial;
    if (level == 0) begin : g_leaf
      assign zero    = ~padded;
      assign partial = '0;
    end else begin : g_merge
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic high_zero;
        assign high_zero     = g_level[level-1].zero[2*node+1];
        assign zero[node]    = high_zero & g_level[level-1].zero[2*node];
        assign partial[node] = high_zero ? (COUNT_WIDTH'(1 << (level - 1)) | g_level[level-1].partial[2*node]) : g_level[level-1].partial[2*node+1];
      end
    end
  end

  assign count = g_level[COUNT_WIDTH].partial[0];

endmodule
