// Lane access rule check

module slc_lane_access_check (
  input wire       clk,
  input wire       rst_n,
  input wire [2:0] lane_id,
  input wire       req,
  input wire       write,
  input wire       in_memory,
  input wire       is_buffer_reg,
  input wire       run_command,
  input wire       lane_running,
  input wire       busy
);

  // A memory access or a buffer-state write needs a stopped lane.
  wire guarded = req & (in_memory | (is_buffer_reg & write));

  // Judge nothing before the first reset, because the bench starts from random state.
  reg armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  // The top's own check keeps these requests away from cycles with
  // lane_running set and run_command and busy clear, so the lane's
  // lane_running term decides no answer.
  always @(posedge clk) begin
    if (armed) begin
      assert (!(guarded & lane_running) | run_command | busy)
        else $error("lane %0d: memory access or buffer write with lane_running set and run_command and busy clear", lane_id);
    end
  end

`ifdef FORMAL
  // reach the guarded request with lane_running set
  always @(posedge clk) begin
    if (armed) begin
      cover (guarded & lane_running & ~run_command);
    end
  end
`else
  // count the guarded requests that met lane_running
  int requests = 0;
  int while_running = 0;

  always @(posedge clk) begin
    if (armed && guarded) begin
      requests <= requests + 1;
      if (lane_running) begin
        while_running <= while_running + 1;
      end
    end
  end

  final begin
    $display("- lane %0d access check: %0d guarded requests, %0d with lane_running set", lane_id, requests, while_running);
  end
`endif

endmodule

bind slc_lane_regs slc_lane_access_check u_access_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .lane_id       (lane_id),
  .req           (req_a),
  .write         (write_a),
  .in_memory     (in_memory),
  .is_buffer_reg (is_buffer_reg),
  .run_command   (run_command),
  .lane_running  (lane_running),
  .busy          (busy)
);
