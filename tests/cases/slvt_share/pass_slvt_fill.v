// expect: SLVT 12.50% of 8 logic cells, 65.00% of 20 with fill, decap and taps
module slc_lane (clk, a, y);
 input clk;
 input a;
 output y;

 wire [6:0] stage;

 INVx1_ASAP7_75t_SL gate_1 (.A(a), .Y(stage[0]));
 BUFx2_ASAP7_75t_L gate_2 (.A(stage[0]), .Y(stage[1]));
 BUFx2_ASAP7_75t_L gate_3 (.A(stage[1]), .Y(stage[2]));
 BUFx2_ASAP7_75t_L gate_4 (.A(stage[2]), .Y(stage[3]));
 BUFx2_ASAP7_75t_L gate_5 (.A(stage[3]), .Y(stage[4]));
 BUFx2_ASAP7_75t_L gate_6 (.A(stage[4]), .Y(stage[5]));
 DFFHQNx1_ASAP7_75t_L gate_7 (.CLK(clk), .D(stage[5]), .QN(stage[6]));
 INVx1_ASAP7_75t_L gate_8 (.A(stage[6]), .Y(y));
 DECAPx2_ASAP7_75t_SL FILLER_0_0 ();
 DECAPx2_ASAP7_75t_SL FILLER_0_1 ();
 DECAPx2_ASAP7_75t_SL FILLER_0_2 ();
 DECAPx2_ASAP7_75t_SL FILLER_0_3 ();
 FILLER_ASAP7_75t_SL FILLER_0_4 ();
 FILLER_ASAP7_75t_SL FILLER_0_5 ();
 FILLER_ASAP7_75t_SL FILLER_0_6 ();
 FILLER_ASAP7_75t_SL FILLER_0_7 ();
 FILLERxp5_ASAP7_75t_SL FILLER_0_8 ();
 FILLERxp5_ASAP7_75t_SL FILLER_0_9 ();
 FILLERxp5_ASAP7_75t_SL FILLER_0_10 ();
 FILLERxp5_ASAP7_75t_SL FILLER_0_11 ();
endmodule
