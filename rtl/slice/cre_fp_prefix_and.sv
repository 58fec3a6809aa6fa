// -----------------------------------------------------------------------------
// cre_fp_prefix_and.sv  Log-depth prefix AND for carry chains
// -----------------------------------------------------------------------------
module cre_fp_prefix_and #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] prefix
);

  localparam int LEVELS = $clog2(WIDTH);

  // Sklansky tree. The levels are kept because area-driven mapping would
  // otherwise fold the tree into a ripple chain of half adders.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    (* keep *) logic [WIDTH-1:0] partial;
    if (level == 0) begin : g_leaf
      assign partial = data;
    end else begin : g_merge
      for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
        if (((bit_index >> (level - 1)) & 1) == 1) begin : g_join
          assign partial[bit_index] = g_level[level-1].partial[bit_index] & g_level[level-1].partial[((bit_index >> (level - 1)) << (level - 1)) - 1];
        end else begin : g_pass
          assign partial[bit_index] = g_level[level-1].partial[bit_index];
        end
      end
    end
  end

  assign prefix = g_level[LEVELS].partial;

endmodule
