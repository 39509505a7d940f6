# Top settings of release 3.2: the routed top of release 3.0 with the lane of
# release 3.2
source flow/cluster_lp/config.tcl
set block_views {slc_lane ../lane_lp_fill/final/slc_lane}
