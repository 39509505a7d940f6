# Top settings of release 4.1: the routed top of release 4.0 with the lane of
# release 4.1
source flow/cluster6/config.tcl
set block_views {slc_lane ../lane6_seq/final/slc_lane}
