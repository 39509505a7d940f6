# Top settings of release 4.2: the routed top of release 4.0 with the lane of
# release 4.2
source flow/cluster6/config.tcl
set block_views {slc_lane ../lane6_fill/final/slc_lane}
