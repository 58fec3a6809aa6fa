// -----------------------------------------------------------------------------
// cre_fp_increment.sv  Conditional increment with prefix carries
// -----------------------------------------------------------------------------
module cre_fp_increment #(
  parameter int WIDTH = 53
) (
  input  logic [WIDTH-1:0] data,
  input  logic             carry_in,
  output logic [WIDTH:0]   result
);

  logic [WIDTH-1:0] ones;
  logic [WIDTH:0]   carry;

  cre_fp_prefix_and #(
    .WIDTH (WIDTH)
  ) u_prefix (
    .data   (data),
    .prefix (ones)
  );

  assign carry  = {ones & {WIDTH{carry_in}}, carry_in};
  assign result = {1'b0, data} ^ carry;

endmodule
