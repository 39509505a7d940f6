# Cluster flow settings of the 1.2 GHz grade: those of the 1.0 GHz top,
# with the grade's constraints and lane.

source flow/cluster/config.tcl

# constraints
set sdc_func constraints/grade_1200/cluster_func.sdc
set sdc_shift constraints/grade_1200/cluster_shift.sdc

# the grade's routed lane
set block_views {slc_lane ../lane_1200/final/slc_lane}

# pins: those of release 1.1, by its final DEF
set pin_source ../cluster/final.def
