# Top settings of release 2.3: the routed top of release 2.1 with the lane of
# release 2.3
source flow/cluster_1200_eco/config.tcl
set block_views {slc_lane ../lane_1200_fill/final/slc_lane}
