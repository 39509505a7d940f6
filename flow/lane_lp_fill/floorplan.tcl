# Lane outline, macros and pins of release 3.2: those of the low-power lane.

source flow/lane_lp/floorplan.tcl
