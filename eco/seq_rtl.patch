--- a/rtl/slc_sequencer.v
+++ b/rtl/slc_sequencer.v
@@ -102,8 +102,10 @@
 
   // Stall conditions. The master's own kernel buffer changes only when a SWAP
   // returns on bc_in, so a LOOP that counts from it waits out the SWAP hold-off.
+  // An operation that reads the kernel buffer does not wait, because it
+  // reaches every member's EX0 after the SWAP and reads the new buffer there.
   wire holdoff_busy = holdoff != 4'd0;
-  wire kbuf_blocked = streaming ? ~kbuf_valid : (master & holdoff_busy);
+  wire kbuf_blocked = streaming ? ~kbuf_valid : (master & holdoff_busy & ir_loop);
   wire push_blocked = streaming ? ~out_credit : (master & ~grp_q[1]);
   wire swap_blocked = master & (~grp_q[0] | holdoff_busy);
   wire stall = decode & ((ir_kbuf & kbuf_blocked) | (ir_push & push_blocked) | (ir_swap & swap_blocked));
