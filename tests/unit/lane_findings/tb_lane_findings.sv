// Lane memory access unit test

`timescale 1ns/1ps

module tb_lane_findings;

  import slc_ucode_pkg::*;

  localparam logic [12:0] A_SBUF0 = 13'h0800;
  localparam logic [12:0] A_SBUF1 = 13'h1000;
  localparam logic [12:0] A_MODE = 13'h1800;
  localparam logic [12:0] A_AG_BASE = 13'h180C;
  localparam logic [12:0] A_KBUF = 13'h181C;

  // clock and counters
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   passed = 0;
  int   failed = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // lane pins driven by the test
  logic [33:0] sw_in_data = '0;
  logic        sw_in_valid = 1'b0;
  logic [47:0] bc_in_op = '0;
  logic        bc_in_valid = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [12:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;

  wire         sw_in_ready;
  wire [33:0]  sw_out_data;
  wire         sw_out_valid;
  wire [47:0]  bc_out_op;
  wire         bc_out_valid;
  wire [1:0]   grp_out;
  wire         lane_running;
  wire         lane_irq;
  wire [31:0]  cfg_rdata;
  wire         cfg_ack;
  wire         cfg_err;
  wire [3:0]   scan_out;

  slc_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .sw_in_data   (sw_in_data),
    .sw_in_valid  (sw_in_valid),
    .sw_in_ready  (sw_in_ready),
    .sw_out_data  (sw_out_data),
    .sw_out_valid (sw_out_valid),
    .sw_out_ready (1'b1),
    .bc_out_op    (bc_out_op),
    .bc_out_valid (bc_out_valid),
    .bc_in_op     (bc_in_op),
    .bc_in_valid  (bc_in_valid),
    .grp_out      (grp_out),
    .grp_in       (2'b11),
    .lane_run     (1'b0),
    .lane_running (lane_running),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .lane_id      (3'd0),
    .lane_irq     (lane_irq)
  );

  // answers and pushed results
  logic [31:0] answer_data;
  logic        answer_err;
  logic [33:0] pushed [$];

  always @(posedge clk) begin
    if (cfg_ack) begin
      answer_data <= cfg_rdata;
      answer_err <= cfg_err;
    end
    if (sw_out_valid) begin
      pushed.push_back(sw_out_data);
    end
  end

  // frame source, one beat a cycle while sw_in_ready is high
  int taken = 0;

  always @(posedge clk) begin
    if (sw_in_valid && sw_in_ready) begin
      taken <= taken + 1;
    end
  end

  function automatic logic [31:0] frame_sample(int n);
    return sample(100 + n, -n);
  endfunction

  task automatic send_frame(input int length);
    int earlier;
    taken = 0;
    @(negedge clk);
    for (int n = 0; n < length; n++) begin
      sw_in_data = {n == 0, n == length - 1, frame_sample(n)};
      sw_in_valid = 1'b1;
      earlier = taken;
      do begin
        @(negedge clk);
      end while (taken == earlier);
    end
    sw_in_valid = 1'b0;
  endtask

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  task automatic cfg_start(input bit write, input logic [12:0] address, input logic [31:0] data);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 1'b0;
  endtask

  task automatic cfg(input bit write, input logic [12:0] address, input logic [31:0] data);
    cfg_start(write, address, data);
    repeat (4) @(negedge clk);
  endtask

  task automatic reset_lane();
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  initial begin
    repeat (5) @(negedge clk);

    // A SIMD member with lane_run low receives its first operation, a MULR that reads sample 10 of its kernel
    // buffer, on bc_in from one cycle before a read of word 200 of that buffer is requested to two cycles
    // after, so that one delay checks the read in the MULR's EX0 cycle. The read may be refused; a completed
    // read returns word 200, and the result must use sample 10.
    $display("-- kernel read against a memory read in the member's first EX0 cycle");
    for (int delay = -1; delay <= 2; delay++) begin
      reset_lane();
      cfg(1'b1, A_SBUF0 + 8 * 5, sample(17, 0));
      cfg(1'b1, A_SBUF0 + 8 * 5 + 4, sample(34, 0));
      cfg(1'b1, A_SBUF0 + 8 * 200, sample(819, 0));
      cfg(1'b1, A_SBUF0 + 8 * 200 + 4, sample(1092, 0));
      cfg(1'b1, A_MODE, 1);
      cfg(1'b1, A_AG_BASE, 10);
      cfg(1'b1, A_KBUF, (1 << 24) | 512);

      // load r1 with 1 and let it write back
      @(negedge clk);
      bc_in_op = op_ldi(1, sample(1, 0));
      bc_in_valid = 1'b1;
      @(negedge clk);
      bc_in_valid = 1'b0;
      repeat (20) @(negedge clk);
      pushed.delete();

      fork
        cfg_start(1'b0, A_SBUF0 + 8 * 200, 32'd0);
        begin
          repeat (1 + delay) @(negedge clk);
          bc_in_op = op(OP_MULR, KB, 1, -1, 1'b1);
          bc_in_valid = 1'b1;
          @(negedge clk);
          bc_in_valid = 1'b0;
        end
      join
      repeat (20) @(negedge clk);
      $display("delay %0d: read %s %08h, result %s", delay, answer_err ? "refused" : "completed", answer_data,
               pushed.size() == 1 ? $sformatf("%08h", pushed[0][31:0]) : "missing");
      check(answer_err || answer_data == sample(819, 0),
            $sformatf("delay %0d: completed read returned %08h, stored %08h", delay, answer_data, sample(819, 0)));
      check(pushed.size() == 1 && pushed[0] == {2'b00, sample(17, 0)},
            $sformatf("delay %0d: member pushed %0d results, first %08h, expected one of %08h", delay,
                      pushed.size(), pushed.size() > 0 ? pushed[0][31:0] : 32'd0, sample(17, 0)));
    end

    // A stopped lane takes a five-sample frame at full rate into SBUF1 while a read of word 100 of SBUF1 is
    // requested from the cycle of the first beat to seven cycles after. Every sample must be in the buffer
    // afterwards.
    $display("-- fill against a memory read of the fill buffer");
    for (int delay = -1; delay <= 6; delay++) begin
      reset_lane();
      for (int w = 0; w < 3; w++) begin
        cfg(1'b1, A_SBUF1 + 8 * w, 32'hdead_0000 + 2 * w);
        cfg(1'b1, A_SBUF1 + 8 * w + 4, 32'hdead_0001 + 2 * w);
      end
      fork
        send_frame(5);
        begin
          repeat (1 + delay) @(negedge clk);
          cfg_start(1'b0, A_SBUF1 + 8 * 100, 32'd0);
        end
      join
      repeat (10) @(negedge clk);
      check(taken == 5, $sformatf("delay %0d: the lane took %0d of 5 beats", delay, taken));
      for (int n = 0; n < 5; n++) begin
        cfg(1'b0, A_SBUF1 + 8 * (n / 2) + 4 * (n % 2), 32'd0);
        check(!answer_err && answer_data == frame_sample(n),
              $sformatf("delay %0d: sample %0d reads %08h, frame sample %08h", delay, n, answer_data,
                        frame_sample(n)));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane memory access test failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
