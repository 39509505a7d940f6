--- a/tests/unit/lane_ctl/tb_lane_ctl.sv
+++ b/tests/unit/lane_ctl/tb_lane_ctl.sv
@@ -920,6 +920,18 @@
     compare_ops("master, kernel-buffer LOOP after SWAP");
     check(log_cycle.size() == 4 && gap(0) == 10 && gaps_are_one(1, 3), "master LOOP from the kernel buffer waits out the hold-off");
 
+    // a kernel-buffer read in the master goes in the cycle after its SWAP
+    base = 'hA8;
+    prog[base + 0] = u_exec(op(OP_MUL, 16'h0A11, 1'b1, 1'b1));
+    prog[base + 1] = u_exec(op(OP_SWAP, 16'h0A12));
+    prog[base + 2] = u_exec(op(OP_MUL, 16'h0A13, 1'b1, 1'b1));
+    prog[base + 3] = u_exec(op(OP_MUL, 16'h0A14, 1'b1, 1'b1));
+    prog[base + 4] = u_halt();
+    load_program(base, base + 4);
+    run_to_halt(base, 100, run_cycle);
+    compare_ops("master, kernel reads around a SWAP");
+    check(log_cycle.size() == 4 && gaps_are_one(0, 3), "master kernel read issues in the cycle after its SWAP");
+
     $display("-- SIMD member");
     cfg_write_ok(A_MODE, 32'd1);
     base = 'hB0;
