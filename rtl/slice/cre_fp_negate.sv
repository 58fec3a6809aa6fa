// -----------------------------------------------------------------------------
// cre_fp_negate.sv  Two's complement with prefix borrows
// -----------------------------------------------------------------------------
module cre_fp_negate #(
  parameter int WIDTH = 55
) (
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] result
);

  logic [WIDTH-1:0] zeros;

  cre_fp_prefix_and #(
    .WIDTH (WIDTH)
  ) u_prefix (
    .data   (~data),
    .prefix (zeros)
  );

  // Bit i flips when any lower bit is set
  assign result = data ^ {~zeros[WIDTH-2:0], 1'b0};

endmodule
