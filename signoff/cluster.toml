include = ["signoff/cluster.limits.toml", "signoff/cluster_top.toml"]
design = "designs/cluster.json"
patience = 3

[files]
synth = "build/cluster/1_synth.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"

# Lane views: the routed lane's by default.
[vars]
lane_lef = "build/lane/final/slc_lane.lef"
lane_gds = "build/lane/final.gds"
lane_lib_slow = "build/lane/final/slc_lane_slow.lib"
lane_lib_typical = "build/lane/final/slc_lane_typical.lib"
lane_lib_fast = "build/lane/final/slc_lane_fast.lib"
lane_report = "build/signoff/lane/report.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]
