include = ["signoff/cluster_1200.limits.toml", "signoff/cluster_top.toml"]
design = "designs/cluster_1200.json"
patience = 3

# The 1.2 GHz grade: the top of release 1.1 at the grade's period, on the
# same outline, pins and grid, with the grade's lane
[files]
synth = "build/cluster_1200/1_synth.v"
def = "build/cluster_1200/final.def"
gds = "build/cluster_1200/final.gds"

# Lane views: the grade's routed lane.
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
