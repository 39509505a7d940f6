// Outputs of the changed units inside both lanes

module lockstep_lane_units;

  import lockstep_pkg::*;

  // Compare at the rising edge as the bench does with the lane's own outputs.
  always @(posedge lockstep_lane_tb.clk) begin
    if (lockstep_lane_tb.started) begin
      compare("u_ucode.rdata", lockstep_lane_tb.base.u_ucode.rdata, lockstep_lane_tb.lp.u_ucode.rdata, 64);
      compare("u_dp.kbuf_valid", lockstep_lane_tb.base.u_dp.kbuf_valid, lockstep_lane_tb.lp.u_dp.kbuf_valid, 1);
      compare("u_dp.kbuf_count", lockstep_lane_tb.base.u_dp.kbuf_count, lockstep_lane_tb.lp.u_dp.kbuf_count, 10);
      compare("u_dp.busy", lockstep_lane_tb.base.u_dp.busy, lockstep_lane_tb.lp.u_dp.busy, 1);
      compare("u_dp.out_credit", lockstep_lane_tb.base.u_dp.out_credit, lockstep_lane_tb.lp.u_dp.out_credit, 1);
      compare("u_dp.kbuf_state", lockstep_lane_tb.base.u_dp.kbuf_state, lockstep_lane_tb.lp.u_dp.kbuf_state, 32);
      compare("u_dp.fbuf_state", lockstep_lane_tb.base.u_dp.fbuf_state, lockstep_lane_tb.lp.u_dp.fbuf_state, 32);
      compare("u_dp.mem_rdata", lockstep_lane_tb.base.u_dp.mem_rdata, lockstep_lane_tb.lp.u_dp.mem_rdata, 64);
      compare("u_dp.u_cmac.result", lockstep_lane_tb.base.u_dp.u_cmac.result, lockstep_lane_tb.lp.u_dp.u_cmac.result,
              32);
      compare("u_dp.u_sport.sample", lockstep_lane_tb.base.u_dp.u_sport.sample, lockstep_lane_tb.lp.u_dp.u_sport.sample,
              32);
      compare("u_dp.u_sport.u_sbuf0.rdata", lockstep_lane_tb.base.u_dp.u_sport.u_sbuf0.rdata,
              lockstep_lane_tb.lp.u_dp.u_sport.u_sbuf0.rdata, 64);
      compare("u_dp.u_sport.u_sbuf1.rdata", lockstep_lane_tb.base.u_dp.u_sport.u_sbuf1.rdata,
              lockstep_lane_tb.lp.u_dp.u_sport.u_sbuf1.rdata, 64);
    end
  end

endmodule

bind lockstep_lane_tb lockstep_lane_units u_units ();
