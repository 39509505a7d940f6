// Gated state of the low-power CMAC after reset

module lockstep_cmac_reset_check (
  input wire         clk,
  input wire         rst_n,
  input wire [3:0]   opcode,
  input wire [3:0]   live,
  input wire [79:0]  acc0,
  input wire [79:0]  acc1,
  input wire [79:0]  acc2,
  input wire [79:0]  acc3,
  input wire [511:0] stages
);

  import lockstep_pkg::*;

  reg in_reset = 1'b0;
  int since = 5;
  bit quiet = 1'b0;

  initial begin
    rtl_checks = 1'b1;
  end

  // After the last reset edge every live flag is set and every accumulator
  // is zero, so that the groups behind the flags refill from NOP.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && in_reset) begin
      reset_checks++;
      if (live !== 4'b1111) begin
        fail($sformatf("%m: live flags M2, M3, AC, WB are %b after reset", live));
      end
      if (acc0 !== 80'd0 || acc1 !== 80'd0 || acc2 !== 80'd0 || acc3 !== 80'd0) begin
        fail($sformatf("%m: accumulators %0h, %0h, %0h, %0h after reset", acc0, acc1, acc2, acc3));
      end
    end
    in_reset <= (rst_n === 1'b0);
  end

  // With NOP in M1 at the first three edges after reset, the M3, AC and WB
  // registers hold the values of NOP, all zero, after the fourth.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      since <= 0;
      quiet <= 1'b1;
    end else begin
      if (since == 4 && quiet) begin
        flush_checks++;
        if (stages !== 512'd0) begin
          fail($sformatf("%m: M3, AC and WB registers not flushed to NOP after reset: %0h", stages));
        end
      end
      if (since < 3 && opcode !== 4'd0) begin
        quiet <= 1'b0;
      end
      if (since < 5) begin
        since <= since + 1;
      end
    end
  end

endmodule

bind slc_cmac lockstep_cmac_reset_check u_reset_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .opcode (opcode),
  .live   ({m2_live, m3_live, ac_live, wb_live}),
  .acc0   (accumulators[79:0]),
  .acc1   (accumulators[159:80]),
  .acc2   (accumulators[239:160]),
  .acc3   (accumulators[319:240]),
  .stages ({m3_i_sum, m3_i_carry, m3_q_sum, m3_q_carry, m3_shamt, ac_product_i, ac_product_q, ac_base_i, ac_base_q,
            ac_shamt, wb_doubled_i, wb_doubled_q, wb_fine_shift})
);
