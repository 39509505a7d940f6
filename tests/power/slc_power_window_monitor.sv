// Power window monitor

module slc_power_window_monitor (
  input wire clk,
  input wire s_axis0_tvalid,
  input wire s_axis0_tready,
  input wire s_axis1_tvalid,
  input wire s_axis1_tready,
  input wire m_axis0_tvalid,
  input wire m_axis0_tready,
  input wire m_axis1_tvalid,
  input wire m_axis1_tready
);

  localparam int GAP = 50;

  longint cycle = 0;
  wire [3:0] transfer = {m_axis1_tvalid & m_axis1_tready, m_axis0_tvalid & m_axis0_tready,
                         s_axis1_tvalid & s_axis1_tready, s_axis0_tvalid & s_axis0_tready};
  string names [4] = '{"s_axis0", "s_axis1", "m_axis0", "m_axis1"};
  longint first [4];
  longint last [4];
  longint count [4];
  bit open [4] = '{0, 0, 0, 0};
  logic [1:0] ready_seen = 2'b00;

  // Number the rising edges as the testbench does.
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Log each burst of transfers, closed by GAP cycles without one, with the
  // time of its first and last rising edge.
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (transfer[p] === 1'b1) begin
        if (!open[p]) begin
          open[p] = 1'b1;
          first[p] = cycle;
          count[p] = 0;
        end
        last[p] = cycle;
        count[p]++;
      end else if (open[p] && cycle - last[p] >= GAP) begin
        open[p] = 1'b0;
        $display("power window: %s burst from %0.1f ns to %0.1f ns, %0d transfers in %0d cycles", names[p],
                 first[p] * 1.0 + 0.5, last[p] * 1.0 + 0.5, count[p], last[p] - first[p] + 1);
      end
    end
  end

  // Log the output handshakes as the testbench closes and opens them.
  always @(posedge clk) begin
    if ({m_axis1_tready, m_axis0_tready} !== ready_seen) begin
      $display("power window: m_axis tready %b at %0.1f ns", {m_axis1_tready, m_axis0_tready}, $realtime);
      ready_seen = {m_axis1_tready, m_axis0_tready};
    end
  end

endmodule

module slc_power_lane_monitor (
  input wire       clk,
  input wire [2:0] lane_id,
  input wire       lane_run,
  input wire       lane_running
);

  logic run_seen = 1'b0;
  logic running_seen = 1'b0;

  // Log the lane's run input and running output at each change.
  always @(posedge clk) begin
    if (lane_run !== run_seen) begin
      $display("power window: lane %0d lane_run %b at %0.1f ns", lane_id, lane_run, $realtime);
      run_seen = lane_run;
    end
    if (lane_running !== running_seen) begin
      $display("power window: lane %0d lane_running %b at %0.1f ns", lane_id, lane_running, $realtime);
      running_seen = lane_running;
    end
  end

endmodule

bind slc_cluster slc_power_window_monitor u_power_window_monitor (
  .clk            (clk),
  .s_axis0_tvalid (s_axis0_tvalid),
  .s_axis0_tready (s_axis0_tready),
  .s_axis1_tvalid (s_axis1_tvalid),
  .s_axis1_tready (s_axis1_tready),
  .m_axis0_tvalid (m_axis0_tvalid),
  .m_axis0_tready (m_axis0_tready),
  .m_axis1_tvalid (m_axis1_tvalid),
  .m_axis1_tready (m_axis1_tready)
);

bind slc_lane slc_power_lane_monitor u_power_lane_monitor (
  .clk          (clk),
  .lane_id      (lane_id),
  .lane_run     (lane_run),
  .lane_running (lane_running)
);
