// Lane port monitor

module slc_lane_monitor (
  input wire       clk,
  input wire [2:0] lane_id,
  input wire       sw_in_valid,
  input wire       sw_in_ready,
  input wire       sw_out_valid,
  input wire       sw_out_ready
);

  import slc_model_pkg::*;

  longint cycle = 0;
  bit     waiting = 1'b0;

  initial begin
    lane_monitor_present = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Log the first valid cycle of each beat into the lane and the accept cycle of each beat out of it,
  // counted as the testbench counts the stream ports.
  always @(negedge clk) begin
    if (lane_log_on) begin
      if (sw_in_valid === 1'b1 && !waiting) begin
        waiting = 1'b1;
        lane_in_log[lane_id].put(cycle + 1);
      end
      if (sw_in_valid === 1'b1 && sw_in_ready === 1'b1) begin
        waiting = 1'b0;
      end
      if (sw_out_valid === 1'b1 && sw_out_ready === 1'b1) begin
        lane_out_log[lane_id].put(cycle + 1);
      end
    end else begin
      waiting = 1'b0;
    end
  end

endmodule

bind slc_lane slc_lane_monitor u_port_monitor (
  .clk          (clk),
  .lane_id      (lane_id),
  .sw_in_valid  (sw_in_valid),
  .sw_in_ready  (sw_in_ready),
  .sw_out_valid (sw_out_valid),
  .sw_out_ready (sw_out_ready)
);
