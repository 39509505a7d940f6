# Cluster ECO settings of the 1.2 GHz grade

source flow/cluster_1200/config.tcl

# start: the routed top of release 2.0
set eco_start [file join [file dirname $build] cluster_1200 11_finish.odb]

# Route the changed nets on M2 and M3, as in release 1.2.
set eco_signal_layers M2-M3

# Put every gate of the patch in spare group 13, which the timing trial of
# all 18 groups gave the most setup slack at both registers (runs/eco_2_1.rst).
set eco_group {not_id 13 read_only_word 13 error_n 13 error 13 revision_bit 13}

# Keep the route of the changed nets off M4 to M7 across the channel between
# lanes 1 and 2. Without it, the router took the term net of the NAND2 over
# a 7 um stretch of that channel on M4 to M7, though M3 had free tracks there.
set eco_keepout {{M4 M5 M6 M7} {207.1 128.5 218.5 140.5}}

# Put back the M4 jogs and V3 vias that the route takes off two changed
# nets, as dead metal of their own nets, so that V3 and M4 stay as in 2.0.
set eco_keep_upper 1
