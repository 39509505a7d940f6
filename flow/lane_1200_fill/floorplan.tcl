# Lane outline, macros and pins of release 2.3: those of the 1.2 GHz grade.

source flow/lane_1200/floorplan.tcl
