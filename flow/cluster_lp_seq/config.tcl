# Top settings of release 3.1: the routed top of release 3.0 with the lane of
# release 3.1
source flow/cluster_lp/config.tcl
set block_views {slc_lane ../lane_lp_seq/final/slc_lane}
