--- a/tests/unit/datapath/tb_slc_datapath.sv
+++ b/tests/unit/datapath/tb_slc_datapath.sv
@@ -1037,6 +1037,95 @@
     simd = 1'b0;
   endtask
 
+  // One frame into a fill buffer preloaded over the configuration port with
+  // count samples: FBUF gives the count, the frame's samples follow at that
+  // index, and every preloaded sample keeps its value, including sample
+  // count - 1, which shares its word with the frame's first sample when the
+  // count is odd. The order of the writes is KBUF, the words, FBUF (order 0),
+  // FBUF, KBUF, the words (order 1), or the words, FBUF, KBUF (order 2); the
+  // KBUF write gives the kernel the buffer that owner names, valid. With
+  // queued set, in order 0, the frame waits in front of a full fill buffer,
+  // which the FBUF write clears, so that it enters at once.
+  task automatic odd_preload_round(input bit owner, input int count, input int length, input int order,
+                                   input bit queued);
+    logic [31:0] samples[$];
+    logic [63:0] value;
+    logic [31:0] expected;
+    bit          fill;
+    int          total;
+    int          limit;
+    fill = ~owner;
+    total = count + length;
+    for (int s = 0; s < total; s++) samples.push_back($urandom);
+    if (order == 0) write_kbuf({6'd0, owner, 1'b1, 6'd0, 2'd0, 6'd0, 10'd1});
+    if (order == 1) begin
+      write_fbuf({15'd0, 1'b1, 6'd0, count[9:0]});
+      write_kbuf({6'd0, owner, 1'b1, 6'd0, 2'd0, 6'd0, 10'd1});
+    end
+    // words up to the one that holds sample count - 1; the half at count and
+    // above is left for the fill to write
+    for (int w = 0; 2 * w < count; w++) begin
+      logic [31:0] high;
+      high = (2 * w + 1 < count) ? samples[2 * w + 1] : 32'hFFFF_FFFF;
+      mem_write(fill, w, {high, samples[2 * w]});
+    end
+    if (queued) begin
+      for (int s = 0; s < length; s++) in_beats.push_back({s == 0, s == length - 1, samples[count + s]});
+      wait_cycles(length + 8);
+      checks++;
+      if (!fill_full) fail("odd preload: the fill buffer is not full ahead of a queued frame");
+    end
+    if (order == 0 || order == 2) write_fbuf({15'd0, 1'b1, 6'd0, count[9:0]});
+    if (order == 2) write_kbuf({6'd0, owner, 1'b1, 6'd0, 2'd0, 6'd0, 10'd1});
+    if (!queued) begin
+      for (int s = 0; s < length; s++) in_beats.push_back({s == 0, s == length - 1, samples[count + s]});
+    end
+    limit = 0;
+    while (in_beats.size() > 0 && limit < 1000) begin
+      @(negedge clk);
+      limit++;
+    end
+    wait_cycles(100);
+    checks++;
+    if (fbuf_state !== {7'd0, 1'b1, 6'd0, 1'b1, 1'b1, 6'd0, total[9:0]})
+      fail($sformatf("odd preload: FBUF reads %h after %0d preloaded and %0d streamed samples", fbuf_state, count, length));
+    for (int w = 0; 2 * w < total; w++) begin
+      mem_read(fill, w, value);
+      for (int h = 0; h < 2; h++) begin
+        int s;
+        s = 2 * w + h;
+        expected = (s < total) ? samples[s] : 32'd0;
+        checks++;
+        if (value[32 * h +: 32] !== expected)
+          fail($sformatf("odd preload: sample %0d of buffer %0d reads %h, wrote %h (%0d preloaded, %0d streamed, order %0d%s)",
+                         s, fill, value[32 * h +: 32], expected, count, length, order, queued ? ", queued" : ""));
+      end
+    end
+  endtask
+
+  task automatic test_odd_preload();
+    int counts[$] = '{1, 19, 39, 77, 115, 145, 155, 161, 2, 4, 100, 510};
+    $display("[odd preload] frames into fill buffers preloaded with odd and even counts");
+    apply_reset();
+    // the case as the interface description's stream port words it: five
+    // samples preloaded, a frame of five after reset
+    odd_preload_round(kbuf_state[25], 5, 5, 0, 0);
+    foreach (counts[k]) begin
+      odd_preload_round($urandom_range(1), counts[k], $urandom_range(1, (counts[k] < 506) ? 6 : 512 - counts[k]),
+                        k % 3, k % 3 == 0 && k % 2 == 1);
+    end
+    odd_preload_round(1'b0, 511, 1, 0, 1);
+    odd_preload_round(1'b1, 509, 3, 1, 0);
+    odd_preload_round(1'b0, 509, 3, 2, 0);
+    for (int r = 0; r < 12; r++) begin
+      int count;
+      int order;
+      count = 2 * $urandom_range(0, 250) + 1;
+      order = $urandom_range(2);
+      odd_preload_round($urandom_range(1), count, $urandom_range(1, 6), order, order == 0 && $urandom_range(1));
+    end
+  endtask
+
   initial begin
     int seed;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
@@ -1057,6 +1146,7 @@
     test_backpressure();
     test_simd();
     test_simd_fill();
+    test_odd_preload();
     $display("%0d checks, %0d beats out, %0d errors", checks, beats_out, errors);
     if (errors == 0) $display("PASS");
     else $display("FAIL");
