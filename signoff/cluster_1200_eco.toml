include = ["signoff/cluster_1200.limits.toml", "signoff/cluster_top.toml"]
design = "designs/cluster_1200_eco.json"
patience = 3

# Release 2.1: the patched grade RTL's synthesis, and the top after the
# metal-only ECO on the release 2.0 database
[files]
synth = "build/cluster_1200_eco/1_synth.v"
def = "build/cluster_1200_eco/final.def"
gds = "build/cluster_1200_eco/final.gds"

# The ECO changes the metal and via layers up to M3 alone: the spare gates
# join the logic through M1 pins, V1, M2, V2 and M3, and every wire that it
# does not touch is held where release 2.0 put it.
[frozen]
start = "build/cluster_1200/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline", "ports"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change on the spare cells of release 2.0, routed on M2 and M3"

# no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# A wrong ECO: the revision bit's gate keeps its input on the tie net, so
# ID reads revision 0 and the layout differs from the patched RTL.
[[fault]]
patch = "tests/faults/eco_tied_input.patch"
build = "make eco-rerun-1200"
fails = "equiv"
needs = ["build/cluster_1200/11_finish.odb"]

# Lane views: the grade's routed lane of release 2.0.
[vars]
lane_lef = "build/lane_1200/final/slc_lane.lef"
lane_gds = "build/lane_1200/final.gds"
lane_lib_slow = "build/lane_1200/final/slc_lane_slow.lib"
lane_lib_typical = "build/lane_1200/final/slc_lane_typical.lib"
lane_lib_fast = "build/lane_1200/final/slc_lane_fast.lib"
lane_report = "build/signoff/lane_1200/report.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/grade_1200/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1200/cluster_shift.sdc"]
