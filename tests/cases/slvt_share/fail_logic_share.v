// expect: slvt share: FAIL, planted 50.00% of logic cells, at most 25%
module slc_lane (a, b, y);
 input a;
 input b;
 output y;

 wire [2:0] stage;

 NAND2xp5_ASAP7_75t_SL gate_1 (.A(a), .B(b), .Y(stage[0]));
 INVx1_ASAP7_75t_SL gate_2 (.A(stage[0]), .Y(stage[1]));
 BUFx2_ASAP7_75t_L gate_3 (.A(stage[1]), .Y(stage[2]));
 BUFx2_ASAP7_75t_L gate_4 (.A(stage[2]), .Y(y));
 TAPCELL_ASAP7_75t_L TAP_0 ();
 TAPCELL_ASAP7_75t_L TAP_1 ();
 DECAPx10_ASAP7_75t_L FILLER_0_0 ();
 DECAPx10_ASAP7_75t_L FILLER_0_1 ();
 DECAPx10_ASAP7_75t_L FILLER_0_2 ();
 DECAPx10_ASAP7_75t_L FILLER_0_3 ();
 FILLER_ASAP7_75t_L FILLER_0_4 ();
 FILLER_ASAP7_75t_L FILLER_0_5 ();
 FILLER_ASAP7_75t_L FILLER_0_6 ();
 FILLER_ASAP7_75t_L FILLER_0_7 ();
 FILLER_ASAP7_75t_L FILLER_0_8 ();
 FILLER_ASAP7_75t_L FILLER_0_9 ();
 FILLERxp5_ASAP7_75t_L FILLER_0_10 ();
 FILLERxp5_ASAP7_75t_L FILLER_0_11 ();
 FILLERxp5_ASAP7_75t_L FILLER_0_12 ();
 FILLERxp5_ASAP7_75t_L FILLER_0_13 ();
 FILLERxp5_ASAP7_75t_L FILLER_0_14 ();
 FILLERxp5_ASAP7_75t_L FILLER_0_15 ();
 FILLERxp5_ASAP7_75t_L FILLER_0_16 ();
 FILLERxp5_ASAP7_75t_L FILLER_0_17 ();
 FILLERxp5_ASAP7_75t_L FILLER_0_18 ();
 FILLERxp5_ASAP7_75t_L FILLER_0_19 ();
endmodule
