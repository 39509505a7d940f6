diff -ru a/tb/slc_model.sv b/tb/slc_model.sv
--- a/tb/slc_model.sv
+++ b/tb/slc_model.sv
@@ -14,6 +14,9 @@
   localparam int LANE_CYCLES = FILL_TO_EX0_CYCLES + PUSH_CYCLES;
   localparam int THROUGH_CYCLES = HOP_CYCLES + LANE_CYCLES + HOP_CYCLES;
 
+  // metal revision in ID bits 15:8
+  localparam bit [7:0] METAL_REVISION = 8'd1;
+
   // a beat is {tuser, tlast, tdata}
   typedef bit [33:0] beat_t;
 
@@ -1000,6 +1003,9 @@
           r.rdata = {24'd0, lane_reset};
         end
         'h50: begin
+          if (write) begin
+            r.err = 1;
+          end
           for (int k = 0; k < n_lanes; k++) begin
             r.rdata[k] = lanes[k].running();
           end
@@ -1023,7 +1029,10 @@
           r.rdata = {24'd0, irq_mask};
         end
         'h5c: begin
-          r.rdata = {16'h5c1a, 8'd0, 8'(n_lanes)};
+          if (write) begin
+            r.err = 1;
+          end
+          r.rdata = {16'h5c1a, METAL_REVISION, 8'(n_lanes)};
         end
         default: begin
           r.err = 1;
diff -ru a/tb/slc_tb.sv b/tb/slc_tb.sv
--- a/tb/slc_tb.sv
+++ b/tb/slc_tb.sv
@@ -424,9 +424,19 @@
     apb_check(1'b0, 17'(address), 32'd0, 4'h0, quiet, rdata, err);
   endtask
 
-  task automatic rd_value(input int address, output bit [31:0] rdata);
+  task automatic rd_value(input int address, output bit [31:0] rdata, input bit quiet = 1'b0);
     bit err;
-    apb_check(1'b0, 17'(address), 32'd0, 4'h0, 1'b0, rdata, err);
+    apb_check(1'b0, 17'(address), 32'd0, 4'h0, quiet, rdata, err);
+  endtask
+
+  // Write a read-only top register, which must refuse the write.
+  task automatic wr_read_only(input int address, input bit [31:0] data, input string name);
+    bit [31:0] rdata;
+    bit err;
+    apb_check(1'b1, 17'(address), data, 4'hf, 1'b1, rdata, err);
+    if (!err) begin
+      fail($sformatf("%s: write of %08h to %s completed without pslverr", test_name, data, name));
+    end
   endtask
 
   function automatic int lane_addr(int k, int offset);
@@ -472,11 +482,18 @@
       n_lanes = 8;
     end else begin
       n_lanes = id[7:0];
+      if (id[15:8] != METAL_REVISION) begin
+        fail($sformatf("ID register reads %08h: metal revision %0d, %0d expected", id, id[15:8], METAL_REVISION));
+      end
     end
     model.n_lanes = n_lanes;
     $display("FIGURE lanes %0d", n_lanes);
   endtask
 
+  function automatic bit [31:0] id_value();
+    return {16'h5c1a, METAL_REVISION, 8'(n_lanes)};
+  endfunction
+
   // stimulus
   function automatic bit [31:0] random_sample(int bits);
     int span;
@@ -1252,7 +1269,7 @@
       end else if (assert_time + 30.0 <= apb_complete_time && !err) begin
         fail($sformatf("sweep %0d: access completed without pslverr although rst_n fell %.1f ns before its end", s,
                        apb_complete_time - assert_time));
-      end else if (assert_time >= apb_complete_time && (err || (!write && rdata[31:16] != 16'h5c1a))) begin
+      end else if (assert_time >= apb_complete_time && (err || (!write && rdata != id_value()))) begin
         fail($sformatf("sweep %0d: access ended before rst_n but answered pslverr %b, data %08h", s, err, rdata));
       end
       if (err && !write && rdata != 0) begin
@@ -1623,6 +1640,11 @@
     if (!status[7]) begin
       fail("simd_group: LANE_STATUS shows lane 7 stopped while it runs");
     end
+    wr_read_only(TOP + LANE_STATUS, 32'h0, "LANE_STATUS");
+    rd_value(TOP + LANE_STATUS, status);
+    if (!status[7]) begin
+      fail("simd_group: LANE_STATUS shows lane 7 stopped after a refused write");
+    end
     wait_cycles(600);
 
     // clearing LANE_RUN stops the endless loop; the results so far must be a prefix of the model's
@@ -1942,6 +1964,8 @@
     bit [63:0] words[$];
     int word;
     bit [31:0] rdata;
+    bit [31:0] status;
+    bit [31:0] id;
     bit err;
     bit aborted;
     bit [7:0] mask;
@@ -1969,11 +1993,23 @@
     wr(TOP + SIMD_MEMBERS, 0);
     wr(TOP + IRQ_MASK, 0);
 
-    // check that writes to LANE_STATUS and ID are ignored and a STATUS write is refused
-    wr(TOP + LANE_STATUS, 32'hffff_ffff);
-    wr(TOP + ID, 32'h0);
-    rd(TOP + LANE_STATUS);
-    rd(TOP + ID);
+    // check that writes to LANE_STATUS, ID and a lane's STATUS are refused and change nothing
+    rd_value(TOP + LANE_STATUS, status, 1'b1);
+    rd_value(TOP + ID, id, 1'b1);
+    if (id != id_value()) begin
+      fail($sformatf("apb: ID reads %08h, %08h expected", id, id_value()));
+    end
+    wr_read_only(TOP + LANE_STATUS, 32'hffff_ffff, "LANE_STATUS");
+    wr_read_only(TOP + ID, 32'h0, "ID");
+    rd_value(TOP + LANE_STATUS, rdata, 1'b1);
+    if (rdata != status) begin
+      fail($sformatf("apb: LANE_STATUS reads %08h after a refused write, %08h before", rdata, status));
+    end
+    rd_value(TOP + ID, rdata, 1'b1);
+    if (rdata != id) begin
+      fail($sformatf("apb: ID reads %08h after a refused write, %08h before", rdata, id));
+    end
+    rd(TOP + LANE_RUN);
     wr(lane_addr(1, STATUS), 32'hffff_ffff);
     rd(lane_addr(1, STATUS));
     $display("apb: top registers written and read back");
