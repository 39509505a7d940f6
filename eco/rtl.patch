diff -ru a/rtl/slc_cfg_master.v b/rtl/slc_cfg_master.v
--- a/rtl/slc_cfg_master.v
+++ b/rtl/slc_cfg_master.v
@@ -47,6 +47,7 @@
   wire               lane_memory;
   wire               buffer_write;
   wire               refuse;
+  wire               top_refused;
   wire [N_LANES-1:0] lane_select;
   wire [N_LANES-1:0] answered;
 
@@ -128,7 +129,8 @@
     .simd_members (simd_members),
     .route_src    (route_src),
     .route_en     (route_en),
-    .irq          (irq_core)
+    .irq          (irq_core),
+    .write_refused (top_refused)
   );
 
   // select the answering lane by the registered target, so that only the
@@ -148,7 +150,7 @@
   always @(posedge clk) begin
     if (decoding) begin
       stage_rdata <= to_top ? reg_rdata : 32'd0;
-      stage_err   <= !to_top;
+      stage_err   <= !to_top | top_refused;
     end else begin
       stage_rdata <= lane_rdata;
       stage_err   <= lane_err;
diff -ru a/rtl/slc_top_regs.v b/rtl/slc_top_regs.v
--- a/rtl/slc_top_regs.v
+++ b/rtl/slc_top_regs.v
@@ -21,7 +21,8 @@
   output reg  [N_LANES-1:0]       simd_members,
   output wire [(N_LANES+2)*4-1:0] route_src,
   output wire [N_LANES+1:0]       route_en,
-  output reg                      irq
+  output reg                      irq,
+  output wire                     write_refused
 );
 
   localparam [5:0] SIMD_MASTER_WORD  = 6'h10;
@@ -35,6 +36,7 @@
 
   localparam [7:0]  LANE_COUNT = N_LANES[7:0];
   localparam [15:0] ID_CODE    = 16'h5C1A;
+  localparam [7:0]  REVISION   = 8'd1;
 
   wire [49:0]        route_value;
   wire [N_LANES-1:0] irq_clear;
@@ -147,6 +149,9 @@
     end
   end
 
+  // refuse writes to the read-only words
+  assign write_refused = write && (word == LANE_STATUS_WORD || word == ID_WORD);
+
   // read back
   always @(*) begin
     rdata = 32'd0;
@@ -158,7 +163,7 @@
       LANE_STATUS_WORD:  rdata[N_LANES-1:0] = running;
       IRQ_STATUS_WORD:   rdata[N_LANES-1:0] = irq_status;
       IRQ_MASK_WORD:     rdata[N_LANES-1:0] = irq_mask;
-      ID_WORD:           rdata               = {ID_CODE, 8'd0, LANE_COUNT};
+      ID_WORD:           rdata               = {ID_CODE, REVISION, LANE_COUNT};
       default:           rdata               = 32'd0;
     endcase
     for (k = 0; k < 10; k = k + 1) begin
