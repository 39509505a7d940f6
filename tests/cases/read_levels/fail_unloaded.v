// expect: no data output reaches a register or port
module slc_lane (clk, enable);
 input clk;
 input enable;

 wire [31:0] word;
 wire stage;

 fakeram7_256x32 \u_ucode.u_bank_lo  (.rd_out(word),
    .ce_in(enable),
    .clk(clk));
 BUFx2_ASAP7_75t_L level_1 (.A(word[0]), .Y(stage));
endmodule
