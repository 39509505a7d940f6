include = ["signoff/cluster_lp.limits.toml", "signoff/cluster_top.toml"]
design = "designs/cluster_lp.json"
patience = 3

# Release 3.0: the top of release 1.1 with the register answers of release
# 1.2, on the same outline, pins and grid, with the low-power lane

[files]
synth = "build/cluster_lp/1_synth.v"
def = "build/cluster_lp/final.def"
gds = "build/cluster_lp/final.gds"

# Lane views: the low-power lane's.
[vars]
lane_lef = "build/lane_lp/final/slc_lane.lef"
lane_gds = "build/lane_lp/final.gds"
lane_lib_slow = "build/lane_lp/final/slc_lane_slow.lib"
lane_lib_typical = "build/lane_lp/final/slc_lane_typical.lib"
lane_lib_fast = "build/lane_lp/final/slc_lane_fast.lib"
lane_report = "build/signoff/lane_lp/report.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]
