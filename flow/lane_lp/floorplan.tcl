# Lane outline, macros and pins of release 3.0: as for the 1.2 GHz grade, the
# lane's own floorplan at the utilisation that gives the core of release
# 1.1, with its macro places, and the pins of release 1.1.

source flow/lane_1200/floorplan.tcl
