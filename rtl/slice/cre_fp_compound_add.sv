// -----------------------------------------------------------------------------
// cre_fp_compound_add.sv  Prefix adder giving sum and sum plus one
// -----------------------------------------------------------------------------
module cre_fp_compound_add #(
  parameter int WIDTH = 54
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH:0]   sum,
  output logic [WIDTH:0]   sum_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] propagate_bit;

  assign generate_bit  = first & second;
  assign propagate_bit = first ^ second;

  // Sklansky tree of group generate and propagate. The levels are kept because
  // area-driven mapping would otherwise fold the tree into a ripple chain.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    (* keep *) logic [WIDTH-1:0] group_generate;
    (* keep *) logic [WIDTH-1:0] group_propagate;
    if (level == 0) begin : g_leaf
      assign group_generate  = generate_bit;
      assign group_propagate = propagate_bit;
    end else begin : g_merge
      for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
        localparam int LOWER = ((bit_index >> (level - 1)) << (level - 1)) - 1;
        if (((bit_index >> (level - 1)) & 1) == 1) begin : g_join
          assign group_generate[bit_index]  = g_level[level-1].group_generate[bit_index] | (g_level[level-1].group_propagate[bit_index] & g_level[level-1].group_generate[LOWER]);
          assign group_propagate[bit_index] = g_level[level-1].group_propagate[bit_index] & g_level[level-1].group_propagate[LOWER];
        end else begin : g_pass
          assign group_generate[bit_index]  = g_level[level-1].group_generate[bit_index];
          assign group_propagate[bit_index] = g_level[level-1].group_propagate[bit_index];
        end
      end
    end
  end

  // Carries without and with a carry in
  logic [WIDTH:0] carry;
  logic [WIDTH:0] carry_plus_one;

  assign carry          = {g_level[LEVELS].group_generate, 1'b0};
  assign carry_plus_one = {g_level[LEVELS].group_generate | g_level[LEVELS].group_propagate, 1'b1};
  assign sum            = {1'b0, propagate_bit} ^ carry;
  assign sum_plus_one   = {1'b0, propagate_bit} ^ carry_plus_one;

endmodule
