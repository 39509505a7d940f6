# Lane outline, macros and pins: those of lane_lp

source flow/lane_lp/floorplan.tcl
