// expect: 7 levels, 3 without buffers and inverters, FAIL
module slc_lane (clk, enable, data_out);
 input clk;
 input enable;
 output data_out;

 wire [63:0] word;
 wire [6:0] stage;
 wire captured;

 fakeram7_128x64 \u_dp.u_sport.u_sbuf0.u_bank0  (.rd_out(word),
    .wd_in(64'h0),
    .addr_in(7'h0),
    .we_in(1'b0),
    .ce_in(enable),
    .clk(clk));
 BUFx2_ASAP7_75t_L level_1 (.A(word[5]), .Y(stage[0]));
 INVx1_ASAP7_75t_L level_2 (.A(stage[0]), .Y(stage[1]));
 NAND2xp5_ASAP7_75t_L level_3 (.A(stage[1]), .B(enable), .Y(stage[2]));
 AND2x2_ASAP7_75t_L level_4 (.A(stage[2]), .B(word[6]), .Y(stage[3]));
 INVx1_ASAP7_75t_L level_5 (.A(stage[3]), .Y(stage[4]));
 OR2x2_ASAP7_75t_L level_6 (.A(stage[4]), .B(word[7]), .Y(stage[5]));
 BUFx2_ASAP7_75t_L level_7 (.A(stage[5]), .Y(stage[6]));
 DFFHQNx1_ASAP7_75t_L data_reg (.CLK(clk), .D(stage[6]), .QN(captured));
 INVx1_ASAP7_75t_L out_inv (.A(captured), .Y(data_out));
 FILLER_ASAP7_75t_L FILLER_0_0 ();
endmodule
