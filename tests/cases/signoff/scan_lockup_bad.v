// -----------------------------------------------------------------------------
// scan_lockup_bad.v  Two chains across two clock roots, one lockup latch
// -----------------------------------------------------------------------------
module scan_lockup_bad (clk, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire late_clk;
 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;

 // Second clock root
 AND2x2_ASAP7_75t_R late_gate (.A(clk), .B(test_mode), .Y(late_clk));

 // The latch holds the first flop's bit for the high phase of clk.
 SDFHx1_ASAP7_75t_R a_first (.QN(a0), .D(a0), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
 DLLx1_ASAP7_75t_R a_lockup (.Q(a1), .D(a0), .CLK(clk));
 SDFHx1_ASAP7_75t_L a_second (.QN(a2), .D(a2), .SE(scan_en), .SI(a1), .CLK(late_clk));
 BUFx2_ASAP7_75t_R a_out (.A(a2), .Y(scan_out[0]));

 // The same crossing with no latch
 SDFHx1_ASAP7_75t_R b_first (.QN(b0), .D(b0), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
 SDFHx1_ASAP7_75t_SL b_second (.QN(b1), .D(b1), .SE(scan_en), .SI(b0), .CLK(late_clk));
 INVx1_ASAP7_75t_R b_out (.A(b1), .Y(scan_out[1]));
endmodule
