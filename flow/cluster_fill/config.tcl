# Top settings of release 1.4: the routed top of release 1.2 with the lane of
# release 1.4
source flow/cluster_eco/config.tcl
set block_views {slc_lane ../lane_fill/final/slc_lane}
