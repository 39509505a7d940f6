include = ["signoff/cluster_1200.limits.toml", "signoff/cluster_top.toml"]
design = "designs/cluster_1200_seq.json"
patience = 3

# Release 2.2: the routed top of release 2.1 as it stands, with the lane
# of release 2.2 (the sequencer's ECO on release 2.1's lane). The file
# list is release 2.1's with the sequencer patch. The top's own netlist
# is release 2.1's, since the lane is a black box in it.
[files]
synth = "build/cluster_1200_eco/1_synth.v"
def = "build/cluster_1200_seq/final.def"
gds = "build/cluster_1200_seq/final.gds"

# The top's own placed and routed design is release 2.1's file, so there is
# no [frozen] table: sign-off refuses one whose start is the final layout
# itself. make SEQ_ECO=1 seq-outline checks that the DEF is the same file.

# Lane views: the lane of release 2.2, in place of the grade's routed lane of release 2.0.
[vars]
lane_lef = "build/lane_1200_seq/final/slc_lane.lef"
lane_gds = "build/lane_1200_seq/final.gds"
lane_lib_slow = "build/lane_1200_seq/final/slc_lane_slow.lib"
lane_lib_typical = "build/lane_1200_seq/final/slc_lane_typical.lib"
lane_lib_fast = "build/lane_1200_seq/final/slc_lane_fast.lib"
lane_report = "build/signoff/lane_1200_seq/report.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/grade_1200/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1200/cluster_shift.sdc"]
