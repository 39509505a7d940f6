include = ["signoff/cluster_lp.limits.toml", "signoff/cluster_top.toml"]
design = "designs/cluster_lp_seq.json"
patience = 3

# Release 3.1: the routed top of release 3.0 as it stands, with the lane
# of release 3.1 (the sequencer's ECO on release 3.0's lane). The file
# list is release 3.0's with the sequencer patch. The top's own netlist
# is release 3.0's, since the lane is a black box in it.
[files]
synth = "build/cluster_lp/1_synth.v"
def = "build/cluster_lp_seq/final.def"
gds = "build/cluster_lp_seq/final.gds"

# The top's own placed and routed design is release 3.0's file, so there is
# no [frozen] table: sign-off refuses one whose start is the final layout
# itself. make SEQ_ECO=1 seq-outline checks that the DEF is the same file.

# Lane views: the lane of release 3.1, in place of the low-power lane's.
[vars]
lane_lef = "build/lane_lp_seq/final/slc_lane.lef"
lane_gds = "build/lane_lp_seq/final.gds"
lane_lib_slow = "build/lane_lp_seq/final/slc_lane_slow.lib"
lane_lib_typical = "build/lane_lp_seq/final/slc_lane_typical.lib"
lane_lib_fast = "build/lane_lp_seq/final/slc_lane_fast.lib"
lane_report = "build/signoff/lane_lp_seq/report.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]
