Release 4.0: the default lane count of the six-lane cluster, applied to a copy
of release 3.0's patched list, so that every check of lane6 and cluster6 that
builds from a file list gets six lanes without overriding a parameter.

diff -ru a/rtl/slc_cluster.v b/rtl/slc_cluster.v
--- a/rtl/slc_cluster.v
+++ b/rtl/slc_cluster.v
@@ -1,7 +1,7 @@
 // Stream lane cluster
 
 module slc_cluster #(
-  parameter N_LANES = 8
+  parameter N_LANES = 6
 ) (
   input  wire                 clk,
   input  wire                 rst_n,
