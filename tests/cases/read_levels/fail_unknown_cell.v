// expect: error: level_2: no Liberty cell NAND2x9_ASAP7_75t_L
module slc_lane (clk, enable);
 input clk;
 input enable;

 wire [63:0] word;
 wire [1:0] stage;

 fakeram7_128x64 \u_dp.u_sport.u_sbuf0.u_bank0  (.rd_out(word),
    .ce_in(enable),
    .clk(clk));
 BUFx2_ASAP7_75t_L level_1 (.A(word[0]), .Y(stage[0]));
 NAND2x9_ASAP7_75t_L level_2 (.A(stage[0]), .B(enable), .Y(stage[1]));
 DFFHQNx1_ASAP7_75t_L data_reg (.CLK(clk), .D(stage[1]));
endmodule
