// expect: error: gate_2: no LEF macro INVx1_ASAP7_75t_R
module slc_lane (a, y);
 input a;
 output y;

 wire stage;

 INVx1_ASAP7_75t_SL gate_1 (.A(a), .Y(stage));
 INVx1_ASAP7_75t_R gate_2 (.A(stage), .Y(y));
endmodule
