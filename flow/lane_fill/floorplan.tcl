# Lane outline, macros and pins of release 1.4: those of the 1.2 GHz grade,
# which give the core and the pins of release 1.1.

source flow/lane_1200/floorplan.tcl
