include = ["signoff/cluster6.limits.toml", "signoff/cluster_top.toml"]
design = "designs/cluster6.json"
patience = 3

# Release 4.0: release 3.0's top at six lanes with an eight-port switch, on
# an outline about twice as wide as tall, with the lane of release 4.0. The
# file list is the six-lane copy of release 3.0's patched list.

[files]
synth = "build/cluster6/1_synth.v"
def = "build/cluster6/final.def"
gds = "build/cluster6/final.gds"

# Lane views: the six-lane derivative's lane.
[vars]
lane_lef = "build/lane6/final/slc_lane.lef"
lane_gds = "build/lane6/final.gds"
lane_lib_slow = "build/lane6/final/slc_lane_slow.lib"
lane_lib_typical = "build/lane6/final/slc_lane_typical.lib"
lane_lib_fast = "build/lane6/final/slc_lane_fast.lib"
lane_report = "build/signoff/lane6/report.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]
