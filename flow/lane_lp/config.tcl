# Lane flow settings of release 3.0: those of the 1.0 GHz lane, on the core
# and pins of release 1.1.

source flow/lane/config.tcl

# floorplan: the core of release 1.1, 1,755 sites across, whatever the cell
# area (flow/lane_1200/floorplan.tcl, which this level's floorplan runs)
set core_sites 1755

# pins: those of release 1.1, by its final DEF
set pin_source ../lane/final.def
