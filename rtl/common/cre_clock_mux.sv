// -----------------------------------------------------------------------------
// cre_clock_mux.sv  Test clock multiplexer at the core clock root
// -----------------------------------------------------------------------------

module cre_clock_mux (
  input  logic clk_function,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  assign clk_out = select_test ? clk_test : clk_function;

endmodule
