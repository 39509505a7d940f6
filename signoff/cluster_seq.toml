include = ["signoff/cluster.limits.toml", "signoff/cluster_top.toml"]
design = "designs/cluster_seq.json"
patience = 3

# Release 1.3: the routed top of release 1.2 as it stands, with the lane
# of release 1.3 (the sequencer's ECO on release 1.2's lane). The file
# list is release 1.2's with the sequencer patch. The top's own netlist
# is release 1.2's, since the lane is a black box in it.
[files]
synth = "build/cluster_eco/1_synth.v"
def = "build/cluster_seq/final.def"
gds = "build/cluster_seq/final.gds"

# The top's own placed and routed design is release 1.2's file, so there is
# no [frozen] table: sign-off refuses one whose start is the final layout
# itself. make SEQ_ECO=1 seq-outline checks that the DEF is the same file.

# Lane views: the lane of release 1.3, in place of the routed lane's by default.
[vars]
lane_lef = "build/lane_seq/final/slc_lane.lef"
lane_gds = "build/lane_seq/final.gds"
lane_lib_slow = "build/lane_seq/final/slc_lane_slow.lib"
lane_lib_typical = "build/lane_seq/final/slc_lane_typical.lib"
lane_lib_fast = "build/lane_seq/final/slc_lane_fast.lib"
lane_report = "build/signoff/lane_seq/report.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]
