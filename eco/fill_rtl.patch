--- a/rtl/lp/slc_stream_port.v
+++ b/rtl/lp/slc_stream_port.v
@@ -46,6 +46,7 @@
 
   // input skid
   reg         ready;
+  reg  [9:0]  fill_count;
   wire        skid_ready;
   wire [33:0] head;
   wire        head_valid;
@@ -53,8 +54,11 @@
   reg         owner;
 
   // A memory access to the fill's buffer holds the fill for that cycle, so
-  // that the arriving word is not lost.
-  wire        fill_blocked = mem_req & (mem_sel ^ owner);
+  // that the arriving word is not lost. While the held sample is stale at an
+  // odd count, the fill waits for its reload.
+  reg         held_stale;
+  wire        config_fill = mem_req & (mem_sel ^ owner);
+  wire        fill_blocked = config_fill | (held_stale & fill_count[0]);
 
   slc_skid #(.WIDTH(34)) u_skid (
     .clk       (clk),
@@ -70,7 +74,6 @@
   assign sw_in_ready = ready;
 
   // fill state
-  reg  [9:0]  fill_count;
   reg         fill_first;
   reg         fill_last;
   reg         aligned;
@@ -137,8 +140,40 @@
     end
   end
 
+  // At an odd count, the held sample is the low half of the word that the
+  // fill completes next. After an FBUF write with an odd count, or a KBUF
+  // write that hands the fill the other buffer, that half is in the buffer,
+  // written over the configuration port, and the held sample is stale. When
+  // a beat waits and the configuration port leaves the fill's buffer free,
+  // the fill reads that word, and takes its low half in the next cycle.
+  reg         reload_take;
+  wire [31:0] fill_low;
+  wire        reload_read = held_stale & odd & head_valid & ~full & ~config_fill & ~fbuf_we & ~kbuf_we & ~reload_take;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      held_stale <= 1'b0;
+    end else if (fbuf_we) begin
+      held_stale <= buf_wdata[0];
+    end else if (kbuf_we & (buf_wdata[25] ^ owner)) begin
+      held_stale <= 1'b1;
+    end else if (swap | (store & ~odd) | reload_take) begin
+      held_stale <= 1'b0;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reload_take <= 1'b0;
+    end else begin
+      reload_take <= reload_read;
+    end
+  end
+
   always @(posedge clk) begin
-    if (store & ~odd) begin
+    if (reload_take) begin
+      held_sample <= fill_low;
+    end else if (store & ~odd) begin
       held_sample <= head_sample;
     end
   end
@@ -241,8 +276,8 @@
   slc_sbuf_mem u_sbuf0 (
     .clk   (clk),
     .scan_en (scan_en),
-    .ce    (config0 | (owner ? fill_we : kernel_read)),
-    .we    (config0 ? mem_we : owner),
+    .ce    (config0 | (owner ? fill_we | reload_read : kernel_read)),
+    .we    (config0 ? mem_we : owner & ~reload_read),
     .addr  (config0 ? mem_addr : owner ? fill_addr : index[8:1]),
     .wdata (config0 ? mem_wdata : fill_wdata),
     .rdata (rdata0)
@@ -251,16 +286,19 @@
   slc_sbuf_mem u_sbuf1 (
     .clk   (clk),
     .scan_en (scan_en),
-    .ce    (config1 | (owner ? kernel_read : fill_we)),
-    .we    (config1 ? mem_we : ~owner),
+    .ce    (config1 | (owner ? kernel_read : fill_we | reload_read)),
+    .we    (config1 ? mem_we : ~owner & ~reload_read),
     .addr  (config1 ? mem_addr : owner ? index[8:1] : fill_addr),
     .wdata (config1 ? mem_wdata : fill_wdata),
     .rdata (rdata1)
   );
 
-  // select the kernel sample and the configuration word
+  // select the kernel sample, the fill's reloaded half and the
+  // configuration word
   wire [63:0] kernel_word = read_owner ? rdata1 : rdata0;
 
+  assign fill_low = read_owner ? rdata0[31:0] : rdata1[31:0];
+
   assign sample = read_half ? kernel_word[63:32] : kernel_word[31:0];
   assign sample_first = read_first;
   assign sample_last = read_last;
--- a/rtl/slc_stream_port.v
+++ b/rtl/slc_stream_port.v
@@ -46,6 +46,7 @@
 
   // input skid
   reg         ready;
+  reg  [9:0]  fill_count;
   wire        skid_ready;
   wire [33:0] head;
   wire        head_valid;
@@ -53,8 +54,11 @@
   reg         owner;
 
   // A memory access to the fill's buffer holds the fill for that cycle, so
-  // that the arriving word is not lost.
-  wire        fill_blocked = mem_req & (mem_sel ^ owner);
+  // that the arriving word is not lost. While the held sample is stale at an
+  // odd count, the fill waits for its reload.
+  reg         held_stale;
+  wire        config_fill = mem_req & (mem_sel ^ owner);
+  wire        fill_blocked = config_fill | (held_stale & fill_count[0]);
 
   slc_skid #(.WIDTH(34)) u_skid (
     .clk       (clk),
@@ -70,7 +74,6 @@
   assign sw_in_ready = ready;
 
   // fill state
-  reg  [9:0]  fill_count;
   reg         fill_first;
   reg         fill_last;
   reg         aligned;
@@ -137,8 +140,40 @@
     end
   end
 
+  // At an odd count, the held sample is the low half of the word that the
+  // fill completes next. After an FBUF write with an odd count, or a KBUF
+  // write that hands the fill the other buffer, that half is in the buffer,
+  // written over the configuration port, and the held sample is stale. When
+  // a beat waits and the configuration port leaves the fill's buffer free,
+  // the fill reads that word, and takes its low half in the next cycle.
+  reg         reload_take;
+  wire [31:0] fill_low;
+  wire        reload_read = held_stale & odd & head_valid & ~full & ~config_fill & ~fbuf_we & ~kbuf_we & ~reload_take;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      held_stale <= 1'b0;
+    end else if (fbuf_we) begin
+      held_stale <= buf_wdata[0];
+    end else if (kbuf_we & (buf_wdata[25] ^ owner)) begin
+      held_stale <= 1'b1;
+    end else if (swap | (store & ~odd) | reload_take) begin
+      held_stale <= 1'b0;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reload_take <= 1'b0;
+    end else begin
+      reload_take <= reload_read;
+    end
+  end
+
   always @(posedge clk) begin
-    if (store & ~odd) begin
+    if (reload_take) begin
+      held_sample <= fill_low;
+    end else if (store & ~odd) begin
       held_sample <= head_sample;
     end
   end
@@ -240,8 +275,8 @@
 
   slc_sbuf_mem u_sbuf0 (
     .clk   (clk),
-    .ce    (config0 | (owner ? fill_we : kernel_read)),
-    .we    (config0 ? mem_we : owner),
+    .ce    (config0 | (owner ? fill_we | reload_read : kernel_read)),
+    .we    (config0 ? mem_we : owner & ~reload_read),
     .addr  (config0 ? mem_addr : owner ? fill_addr : index[8:1]),
     .wdata (config0 ? mem_wdata : fill_wdata),
     .rdata (rdata0)
@@ -249,16 +284,19 @@
 
   slc_sbuf_mem u_sbuf1 (
     .clk   (clk),
-    .ce    (config1 | (owner ? kernel_read : fill_we)),
-    .we    (config1 ? mem_we : ~owner),
+    .ce    (config1 | (owner ? kernel_read : fill_we | reload_read)),
+    .we    (config1 ? mem_we : ~owner & ~reload_read),
     .addr  (config1 ? mem_addr : owner ? index[8:1] : fill_addr),
     .wdata (config1 ? mem_wdata : fill_wdata),
     .rdata (rdata1)
   );
 
-  // select the kernel sample and the configuration word
+  // select the kernel sample, the fill's reloaded half and the
+  // configuration word
   wire [63:0] kernel_word = read_owner ? rdata1 : rdata0;
 
+  assign fill_low = read_owner ? rdata0[31:0] : rdata1[31:0];
+
   assign sample = read_half ? kernel_word[63:32] : kernel_word[31:0];
   assign sample_first = read_first;
   assign sample_last = read_last;
