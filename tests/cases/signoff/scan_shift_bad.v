// -----------------------------------------------------------------------------
// scan_shift_bad.v  Two chains, the second with a flop that never shifts
// -----------------------------------------------------------------------------
module scan_bad (clk, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a0;
 wire a1;
 wire b0;
 wire b1;
 wire c1;

 SDFHx1_ASAP7_75t_R a_first (.QN(a0), .D(a0), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
 SDFHx1_ASAP7_75t_L a_second (.QN(a1), .D(a0), .SE(scan_en), .SI(a0), .CLK(clk));
 BUFx2_ASAP7_75t_R a_out (.A(a1), .Y(scan_out[0]));

 // Scan enable tied low: the chain has three flops, but the middle one
 // reloads its functional input in shift.
 SDFHx1_ASAP7_75t_R b_first (.QN(b0), .D(c1), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
 SDFHx1_ASAP7_75t_SL b_second (.QN(b1), .D(c1), .SE(1'b0), .SI(b0), .CLK(clk));
 SDFHx1_ASAP7_75t_R b_third (.QN(c1), .D(b1), .SE(scan_en), .SI(b1), .CLK(clk));
 INVx1_ASAP7_75t_R b_out (.A(c1), .Y(scan_out[1]));
endmodule
