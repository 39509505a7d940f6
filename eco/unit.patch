--- a/tests/unit/top/tb_top.sv
+++ b/tests/unit/top/tb_top.sv
@@ -19,7 +19,7 @@
   localparam logic [16:0] ID           = TOP + 17'h5C;
 
   localparam logic [31:0] LANE_MASK = (32'd1 << N_LANES) - 32'd1;
-  localparam logic [31:0] ID_VALUE  = {16'h5C1A, 8'd0, 8'(N_LANES)};
+  localparam logic [31:0] ID_VALUE  = {16'h5C1A, 8'd1, 8'(N_LANES)};
 
   // reset kinds of the sweep
   localparam int CORE = 0;
@@ -775,9 +775,9 @@
       set_running(value[N_LANES-1:0]);
       read_reg(LANE_STATUS, value, 1'b0, "LANE_STATUS follows lane_running");
     end
-    write_reg(LANE_STATUS, 32'hFFFF_FFFF, 1'b0, "LANE_STATUS write ignored");
+    write_reg(LANE_STATUS, 32'hFFFF_FFFF, 1'b1, "LANE_STATUS write refused");
     read_reg(LANE_STATUS, value, 1'b0, "LANE_STATUS unchanged by a write");
-    write_reg(ID, 32'h0, 1'b0, "ID write ignored");
+    write_reg(ID, 32'h0, 1'b1, "ID write refused");
     read_reg(ID, ID_VALUE, 1'b0, "ID unchanged by a write");
     set_running('0);
 
