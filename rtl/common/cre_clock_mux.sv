// -----------------------------------------------------------------------------
// cre_clock_mux.sv  Test clock multiplexer from the cell kit
// -----------------------------------------------------------------------------

module cre_clock_mux (
  input  logic clk_function,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_function;

  // The kit has no 2:1 multiplexer. Both clocks enter an AND-OR cell through
  // its first AND input, so the two arcs are alike, and only the static select
  // passes the inverter.
  INVx1_ASAP7_75t_R u_select_invert (
    .Y (select_function),
    .A (select_test)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .Y  (clk_out),
    .A1 (clk_function),
    .A2 (select_function),
    .B1 (clk_test),
    .B2 (select_test)
  );

endmodule
