# Cluster flow settings of release 3.0: those of the 1.0 GHz top, with the
# low-power lane.

source flow/cluster/config.tcl

# the low-power lane, routed
set block_views {slc_lane ../lane_lp/final/slc_lane}

# pins: those of release 1.1, by its final DEF
set pin_source ../cluster/final.def
