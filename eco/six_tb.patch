Release 4.0: the bench of the six-lane cluster, applied to the bench copy of
release 3.0's patched list. The bench overrides no parameter of the design and
takes the lane count from ID (n_lanes), so every lane number that a run needs
follows that count. At eight lanes each run does what it did before.

Lane numbers of the bench that this patch changes:
  slc_tb.sv, scan ports: scan_in was tied to 37'd0, the width of eight lanes.
  It is now tied to '0, which takes the port's width (4 * lanes + 5, 29 bits
  at six lanes). scan_out stays a net of 37 bits, the most that ID allows,
  since the bench may not read the width inside the design. The port drives
  its low bits and the rest read 0, so the check that scan_out stays low
  covers every chain at any lane count.
  slc_tb.sv, simd_group: lane 7 outside the group (LANE_RESET 8'h80, LANE_RUN
  8'h81, ROUTE[7] = 9, ROUTE[9] = 7, LANE_STATUS bit 7, model.lanes[7] and
  the messages) is now the last lane, n_lanes - 1.
  slc_tb.sv, routes: source 12 was the only disabled source. Below eight lanes
  the numbers of the absent lanes up to 7 are sent as well.
  slc_tb.sv, apb: below eight lanes, the LANE_RUN and LANE_RESET bits of the
  absent lanes are written and must read 0 and hold no lane.

Lane numbers left as they are:
  slc_tb.sv: n_lanes = 8 before identify(), the ID's lane count bounded to 1
  to 8 and the fallback to 8 after a failed ID read, which fails the run.
  slc_tb.sv: model = new(8), the lane logs, lane_hop_sum[8], counts[8] taken
  by k % 8, and the loops to 8 in core_reset_end() and clear_lane_logs(),
  which size storage for the largest design. Lanes above the count stay idle.
  slc_tb.sv, apb: the windows of lanes n_lanes to 7 must answer pslverr,
  because the map has eight lane windows at any lane count.
  slc_tb.sv: ROUTE loops to 10 and the numbers 8 and 9 (8 + p, 9 - q), the
  external ports, which keep their numbers at six lanes.
  slc_tb.sv, simd_group: group_lanes, 6 at eight lanes and n_lanes - 2 below,
  so lanes 0 to 3 at six.
  slc_tb.sv, simd_backpressure: lanes 0 to 5 (SIMD_MEMBERS 8'h0f, LANE_RUN
  8'h30, ROUTE[4] = 2, ROUTE[5] = 3), and routes: lanes 2 to 4 (8'h1c) and
  lane 5 (8'h20). These need six lanes, which both designs have.
  slc_tb.sv, alu: random_programs() up to lane 7 by default, cut at n_lanes,
  and its run on lanes 4 and 5.
  slc_tb.sv: lanes 0 to 3 in workload, latency, check_writeback, resets,
  frames, the join and member read sweeps, apb (IRQ 8'h01, 8'h04, 8'h05,
  LANE_RESET 8'h0a, lane 3's preload 8'h08, lanes 1 to 4 in the refused
  addresses), stream_random (8'h03) and the egress runs (8'h01).
  slc_tb.sv: 8'hff written to IRQ_STATUS and the masks 8'h11, 8'h3c, 8'h5a,
  8'h96 and 8'ha5, which are cut to the lane count by the design and by
  lane_mask().
  slc_model.sv: lanes[8], lane_in_log[8] and lane_out_log[8], the loops to 8
  in new() and reset_core(), the route tables of 10 with egresses 8 and 9 as
  the external ports, the 3-bit SIMD master, the 8-bit lane masks and the
  lane window taken from address bits 15:13. These hold the largest design;
  n_lanes bounds the lanes that run, egress_exists() ignores ROUTE[n_lanes]
  to ROUTE[7] and lane_mask() drops the bits of absent lanes.
  slc_lane_monitor.sv and slc_lane_access_check.sv: the 3-bit lane_id of the
  lane they are bound into, which indexes the logs of eight lanes.
  slc_cfg_answer_check.sv has no lane number.

diff -ru a/tb/slc_tb.sv b/tb/slc_tb.sv
--- a/tb/slc_tb.sv
+++ b/tb/slc_tb.sv
@@ -144,7 +144,7 @@
     .irq            (irq),
     .scan_en        (1'b0),
     .scan_mode      (scan_mode),
-    .scan_in        (37'd0),
+    .scan_in        ('0),
     .scan_out       (scan_out)
   );
 
@@ -306,7 +306,8 @@
     end
   end
 
-  // Check that scan_out stays low, since the RTL drives it low until the layout stitches the chains.
+  // Check that scan_out stays low, since the RTL drives it low until the layout stitches the chains. The net
+  // has the width of eight lanes, so with fewer lanes the port drives its low bits and the rest read 0.
   bit scan_reported = 1'b0;
 
   always @(negedge clk) begin
@@ -1539,7 +1540,7 @@
     $display("simd_backpressure: %0d and %0d results checked", received[0], received[1]);
   endtask
 
-  // SIMD group on lanes 0 to 5 while lane 7 is reset, reloaded and run; run control
+  // SIMD group on lanes 0 to 5 (0 to 3 of six) while the last lane is reset, reloaded and run; run control
 
   bit group_feed_done = 1'b0;
 
@@ -1549,8 +1550,10 @@
     int last_count;
     int idle;
     int group_lanes;
+    int last_lane;
 
     group_lanes = (n_lanes >= 8) ? 6 : n_lanes - 2;
+    last_lane = n_lanes - 1;
     words.push_back(u_exec(op_ldi(15, 0)));
     words.push_back(u_exec(op_ldi(0, random_sample(14))));
     for (int n = 0; n < 6; n++) begin
@@ -1589,16 +1592,16 @@
     wr(lane_addr(0, SBUF0), 32'h1234);
     wr(lane_addr(0, KBUF), 0);
 
-    // lane 7 held in reset refuses every access
-    wr(TOP + LANE_RESET, 8'h80);
-    rd(lane_addr(7, MODE));
-    wr(lane_addr(7, START_PC), 5);
-    wr(lane_addr(7, 0), 32'h1);
+    // the last lane held in reset refuses every access
+    wr(TOP + LANE_RESET, 1 << last_lane);
+    rd(lane_addr(last_lane, MODE));
+    wr(lane_addr(last_lane, START_PC), 5);
+    wr(lane_addr(last_lane, 0), 32'h1);
     wr(TOP + LANE_RESET, 0);
-    wr(lane_addr(7, START_PC), 0);
-    rd(lane_addr(7, START_PC));
+    wr(lane_addr(last_lane, START_PC), 0);
+    rd(lane_addr(last_lane, START_PC));
 
-    // reload lane 7: one frame starts an endless counter
+    // reload the last lane: one frame starts an endless counter
     words.delete();
     words.push_back(u_exec(op(OP_SHR, KB, 0, -1, 1'b1)));
     words.push_back(u_exec(op_ldi(1, 1)));
@@ -1611,39 +1614,39 @@
       words.push_back(u_nop());
     end
     words.push_back(u_jump(9));
-    load_program(7, 0, words);
+    load_program(last_lane, 0, words);
     for (int n = 0; n < words.size(); n++) begin
-      rd(lane_addr(7, 8 * n));
-      rd(lane_addr(7, 8 * n + 4));
+      rd(lane_addr(last_lane, 8 * n));
+      rd(lane_addr(last_lane, 8 * n + 4));
     end
-    set_ag(7, 0, 1, 1, 1);
-    route(7, 9);
-    route(9, 7);
-    model.lanes[7].push_limit = 2000;
-    wr(TOP + LANE_RUN, 8'h81);
+    set_ag(last_lane, 0, 1, 1, 1);
+    route(last_lane, 9);
+    route(9, last_lane);
+    model.lanes[last_lane].push_limit = 2000;
+    wr(TOP + LANE_RUN, (1 << last_lane) | 1);
     queue_frame(1, 1);
 
-    // while lane 7 runs: memories and buffer state refused, registers open
-    rd(lane_addr(7, 8));
-    wr(lane_addr(7, 8), 32'h0);
-    wr(lane_addr(7, SBUF1 + 16), 32'h0);
-    rd(lane_addr(7, SBUF0));
-    wr(lane_addr(7, KBUF), 32'h0100_0001);
-    wr(lane_addr(7, FBUF), 32'h0100_0001);
-    rd(lane_addr(7, KBUF), 1'b0);
-    wr(lane_addr(7, AG_BASE), 0);
-    rd(lane_addr(7, AG_STRIDE));
-    wr(lane_addr(7, START_PC), 0);
-    wr(lane_addr(7, MODE), 0);
-    rd(lane_addr(7, MODE));
+    // while the last lane runs: memories and buffer state refused, registers open
+    rd(lane_addr(last_lane, 8));
+    wr(lane_addr(last_lane, 8), 32'h0);
+    wr(lane_addr(last_lane, SBUF1 + 16), 32'h0);
+    rd(lane_addr(last_lane, SBUF0));
+    wr(lane_addr(last_lane, KBUF), 32'h0100_0001);
+    wr(lane_addr(last_lane, FBUF), 32'h0100_0001);
+    rd(lane_addr(last_lane, KBUF), 1'b0);
+    wr(lane_addr(last_lane, AG_BASE), 0);
+    rd(lane_addr(last_lane, AG_STRIDE));
+    wr(lane_addr(last_lane, START_PC), 0);
+    wr(lane_addr(last_lane, MODE), 0);
+    rd(lane_addr(last_lane, MODE));
     rd_value(TOP + LANE_STATUS, status);
-    if (!status[7]) begin
-      fail("simd_group: LANE_STATUS shows lane 7 stopped while it runs");
+    if (!status[last_lane]) begin
+      fail($sformatf("simd_group: LANE_STATUS shows lane %0d stopped while it runs", last_lane));
     end
     wr_read_only(TOP + LANE_STATUS, 32'h0, "LANE_STATUS");
     rd_value(TOP + LANE_STATUS, status);
-    if (!status[7]) begin
-      fail("simd_group: LANE_STATUS shows lane 7 stopped after a refused write");
+    if (!status[last_lane]) begin
+      fail($sformatf("simd_group: LANE_STATUS shows lane %0d stopped after a refused write", last_lane));
     end
     wait_cycles(600);
 
@@ -1656,24 +1659,24 @@
       idle = (received[1] == last_count) ? idle + 10 : 0;
       last_count = received[1];
     end
-    $display("simd_group: lane 7 stopped after %0d counter values", received[1] - 1);
+    $display("simd_group: lane %0d stopped after %0d counter values", last_lane, received[1] - 1);
     if (received[1] < 20) begin
-      fail($sformatf("simd_group: lane 7 gave only %0d results", received[1]));
+      fail($sformatf("simd_group: lane %0d gave only %0d results", last_lane, received[1]));
     end
     model.expect_q[1].clear();
-    model.lanes[7].push_limit = 1 << 30;
+    model.lanes[last_lane].push_limit = 1 << 30;
     rd_value(TOP + LANE_STATUS, status);
-    if (status[7]) begin
-      fail("simd_group: LANE_STATUS shows lane 7 running after LANE_RUN was cleared");
+    if (status[last_lane]) begin
+      fail($sformatf("simd_group: LANE_STATUS shows lane %0d running after LANE_RUN was cleared", last_lane));
     end
-    rd(lane_addr(7, 8 * 9));
-    rd(lane_addr(7, STATUS), 1'b0);
+    rd(lane_addr(last_lane, 8 * 9));
+    rd(lane_addr(last_lane, STATUS), 1'b0);
 
-    // lane 7's frame at m_axis1 is open: its reset closes it with one zero beat
-    wr(TOP + LANE_RESET, 8'h80);
+    // the last lane's frame at m_axis1 is open: its reset closes it with one zero beat
+    wr(TOP + LANE_RESET, 1 << last_lane);
     wait_expected(1, 0, 500, "group frame close");
     wr(TOP + LANE_RESET, 0);
-    rd(lane_addr(7, START_PC));
+    rd(lane_addr(last_lane, START_PC));
 
     // the group went on throughout
     while (!group_feed_done) begin
@@ -1684,10 +1687,11 @@
       route(9, k);
       wait_expected(1, 0, 2000, $sformatf("group member %0d", k));
     end
-    $display("simd_group: %0d results from the master, %0d from the members and lane 7", received[0], received[1]);
+    $display("simd_group: %0d results from the master, %0d from the members and lane %0d", received[0], received[1],
+             last_lane);
 
     // members on s_axis1 fill late: the master waits for them, then the last frame is processed
-    route(7, -1);
+    route(last_lane, -1);
     for (int k = group_lanes / 2; k < group_lanes; k++) begin
       route(k, 9);
     end
@@ -2012,6 +2016,18 @@
     rd(TOP + LANE_RUN);
     wr(lane_addr(1, STATUS), 32'hffff_ffff);
     rd(lane_addr(1, STATUS));
+
+    // run and reset bits of absent lanes read 0 and start or hold nothing
+    if (n_lanes < 8) begin
+      wr(TOP + LANE_RUN, ~mask);
+      wr(TOP + LANE_RESET, ~mask);
+      rd(TOP + LANE_RUN);
+      rd(TOP + LANE_RESET);
+      rd(TOP + LANE_STATUS);
+      rd(lane_addr(0, MODE));
+      wr(TOP + LANE_RESET, 0);
+      wr(TOP + LANE_RUN, 0);
+    end
     $display("apb: top registers written and read back");
 
     // every lane halts at once: lane_irq, IRQ_STATUS and irq
@@ -2380,15 +2396,19 @@
     wait_drained(2000, "route back to s_axis0");
     $display("routes: egress 8 moved at a frame end, %0d and %0d beats checked", received[0], received[1]);
 
-    // a source number above 9 disables the egress
-    route(8, 12);
-    queue_frame(0, 20);
-    wait_cycles(200);
-    if (model.expect_q[0].size() != 0) begin
-      fail("routes: the model passes beats through a disabled egress");
+    // a source number above 9, or of an absent lane below 8, disables the egress
+    for (int source = n_lanes; source <= 12; source++) begin
+      if (source < 8 || source == 12) begin
+        route(8, source);
+        queue_frame(0, 20);
+        wait_cycles(200);
+        if (model.expect_q[0].size() != 0) begin
+          fail("routes: the model passes beats through a disabled egress");
+        end
+        route(8, 8);
+        wait_drained(1000, "route enabled again");
+      end
     end
-    route(8, 8);
-    wait_drained(1000, "route enabled again");
 
     // lane 2's source moves from lane 3 to lane 4 in the middle of a frame
     prog_block(words, op(OP_SHR, KB, 0, -1, 1'b1), 400);
