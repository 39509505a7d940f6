# Lane flow settings of the 1.2 GHz grade: those of the 1.0 GHz lane, with
# the grade's constraints and the settings below.

source flow/lane/config.tcl

# constraints
set sdc_func constraints/grade_1200/lane_func.sdc
set sdc_shift constraints/grade_1200/lane_shift.sdc

# floorplan: the core of release 1.1, 1,755 sites across, whatever the
# grade's cell area (flow/lane_1200/floorplan.tcl)
set core_sites 1755

# pins: those of release 1.1, by its final DEF
set pin_source ../lane/final.def
