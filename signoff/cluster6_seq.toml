include = ["signoff/cluster6.limits.toml", "signoff/cluster_base.toml"]
design = "designs/cluster6_seq.json"
patience = 3

# Release 4.1: the routed top of release 4.0 as it stands, with the lane
# of release 4.1 (the sequencer's ECO on release 4.0's lane). The file
# list is release 4.0's with the sequencer patch. The top's own netlist
# is release 4.0's, since the lane is a black box in it.
[files]
synth = "build/cluster6/1_synth.v"
def = "build/cluster6_seq/final.def"
gds = "build/cluster6_seq/final.gds"

# The top's own placed and routed design is release 4.0's file, so there is
# no [frozen] table: sign-off refuses one whose start is the final layout
# itself. make SEQ_ECO=1 seq-outline checks that the DEF is the same file.

# Lane views: the lane of release 4.1, in place of the six-lane derivative's lane.
[vars]
lane_lef = "build/lane6_seq/final/slc_lane.lef"
lane_gds = "build/lane6_seq/final.gds"
lane_lib_slow = "build/lane6_seq/final/slc_lane_slow.lib"
lane_lib_typical = "build/lane6_seq/final/slc_lane_typical.lib"
lane_lib_fast = "build/lane6_seq/final/slc_lane_fast.lib"
lane_report = "build/signoff/lane6_seq/report.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

# Package feed: a point on each M9 strap under every 16 um pad, the pads on
# a 50 um pitch for each rail, the first VDD pad at (13, 18) um and the VSS
# rows 25 um north of the VDD rows. The lines come from make
# feed-points-cluster6. Each lane draws what its own sign-off's workload run
# gives, since its timing model carries no power.
[power]
sources.VDD = [["M9", 14.160, 11.000], ["M9", 14.160, 18.000], ["M9", 14.160, 25.000], ["M9", 8.160, 11.000], ["M9", 8.160, 18.000], ["M9", 8.160, 25.000], ["M9", 14.160, 61.000], ["M9", 14.160, 68.000], ["M9", 14.160, 75.000], ["M9", 8.160, 61.000], ["M9", 8.160, 68.000], ["M9", 8.160, 75.000], ["M9", 14.160, 111.000], ["M9", 14.160, 118.000], ["M9", 14.160, 125.000], ["M9", 8.160, 111.000], ["M9", 8.160, 118.000], ["M9", 8.160, 125.000], ["M9", 14.160, 161.000], ["M9", 14.160, 168.000], ["M9", 14.160, 175.000], ["M9", 8.160, 161.000], ["M9", 8.160, 168.000], ["M9", 8.160, 175.000], ["M9", 68.160, 11.000], ["M9", 68.160, 18.000], ["M9", 68.160, 25.000], ["M9", 62.160, 11.000], ["M9", 62.160, 18.000], ["M9", 62.160, 25.000], ["M9", 56.160, 11.000], ["M9", 56.160, 18.000], ["M9", 56.160, 25.000], ["M9", 68.160, 61.000], ["M9", 68.160, 68.000], ["M9", 68.160, 75.000], ["M9", 62.160, 61.000], ["M9", 62.160, 68.000], ["M9", 62.160, 75.000], ["M9", 56.160, 61.000], ["M9", 56.160, 68.000], ["M9", 56.160, 75.000], ["M9", 68.160, 111.000], ["M9", 68.160, 118.000], ["M9", 68.160, 125.000], ["M9", 62.160, 111.000], ["M9", 62.160, 118.000], ["M9", 62.160, 125.000], ["M9", 56.160, 111.000], ["M9", 56.160, 118.000], ["M9", 56.160, 125.000], ["M9", 68.160, 161.000], ["M9", 68.160, 168.000], ["M9", 68.160, 175.000], ["M9", 62.160, 161.000], ["M9", 62.160, 168.000], ["M9", 62.160, 175.000], ["M9", 56.160, 161.000], ["M9", 56.160, 168.000], ["M9", 56.160, 175.000], ["M9", 116.160, 11.000], ["M9", 116.160, 18.000], ["M9", 116.160, 25.000], ["M9", 110.160, 11.000], ["M9", 110.160, 18.000], ["M9", 110.160, 25.000], ["M9", 116.160, 61.000], ["M9", 116.160, 68.000], ["M9", 116.160, 75.000], ["M9", 110.160, 61.000], ["M9", 110.160, 68.000], ["M9", 110.160, 75.000], ["M9", 116.160, 111.000], ["M9", 116.160, 118.000], ["M9", 116.160, 125.000], ["M9", 110.160, 111.000], ["M9", 110.160, 118.000], ["M9", 110.160, 125.000], ["M9", 116.160, 161.000], ["M9", 116.160, 168.000], ["M9", 116.160, 175.000], ["M9", 110.160, 161.000], ["M9", 110.160, 168.000], ["M9", 110.160, 175.000], ["M9", 164.160, 11.000], ["M9", 164.160, 18.000], ["M9", 164.160, 25.000], ["M9", 158.160, 11.000], ["M9", 158.160, 18.000], ["M9", 158.160, 25.000], ["M9", 164.160, 61.000], ["M9", 164.160, 68.000], ["M9", 164.160, 75.000], ["M9", 158.160, 61.000], ["M9", 158.160, 68.000], ["M9", 158.160, 75.000], ["M9", 164.160, 111.000], ["M9", 164.160, 118.000], ["M9", 164.160, 125.000], ["M9", 158.160, 111.000], ["M9", 158.160, 118.000], ["M9", 158.160, 125.000], ["M9", 164.160, 161.000], ["M9", 164.160, 168.000], ["M9", 164.160, 175.000], ["M9", 158.160, 161.000], ["M9", 158.160, 168.000], ["M9", 158.160, 175.000], ["M9", 218.160, 11.000], ["M9", 218.160, 18.000], ["M9", 218.160, 25.000], ["M9", 212.160, 11.000], ["M9", 212.160, 18.000], ["M9", 212.160, 25.000], ["M9", 206.160, 11.000], ["M9", 206.160, 18.000], ["M9", 206.160, 25.000], ["M9", 218.160, 61.000], ["M9", 218.160, 68.000], ["M9", 218.160, 75.000], ["M9", 212.160, 61.000], ["M9", 212.160, 68.000], ["M9", 212.160, 75.000], ["M9", 206.160, 61.000], ["M9", 206.160, 68.000], ["M9", 206.160, 75.000], ["M9", 218.160, 111.000], ["M9", 218.160, 118.000], ["M9", 218.160, 125.000], ["M9", 212.160, 111.000], ["M9", 212.160, 118.000], ["M9", 212.160, 125.000], ["M9", 206.160, 111.000], ["M9", 206.160, 118.000], ["M9", 206.160, 125.000], ["M9", 218.160, 161.000], ["M9", 218.160, 168.000], ["M9", 218.160, 175.000], ["M9", 212.160, 161.000], ["M9", 212.160, 168.000], ["M9", 212.160, 175.000], ["M9", 206.160, 161.000], ["M9", 206.160, 168.000], ["M9", 206.160, 175.000], ["M9", 266.160, 11.000], ["M9", 266.160, 18.000], ["M9", 266.160, 25.000], ["M9", 260.160, 11.000], ["M9", 260.160, 18.000], ["M9", 260.160, 25.000], ["M9", 266.160, 61.000], ["M9", 266.160, 68.000], ["M9", 266.160, 75.000], ["M9", 260.160, 61.000], ["M9", 260.160, 68.000], ["M9", 260.160, 75.000], ["M9", 266.160, 111.000], ["M9", 266.160, 118.000], ["M9", 266.160, 125.000], ["M9", 260.160, 111.000], ["M9", 260.160, 118.000], ["M9", 260.160, 125.000], ["M9", 266.160, 161.000], ["M9", 266.160, 168.000], ["M9", 266.160, 175.000], ["M9", 260.160, 161.000], ["M9", 260.160, 168.000], ["M9", 260.160, 175.000], ["M9", 314.160, 11.000], ["M9", 314.160, 18.000], ["M9", 314.160, 25.000], ["M9", 308.160, 11.000], ["M9", 308.160, 18.000], ["M9", 308.160, 25.000], ["M9", 314.160, 61.000], ["M9", 314.160, 68.000], ["M9", 314.160, 75.000], ["M9", 308.160, 61.000], ["M9", 308.160, 68.000], ["M9", 308.160, 75.000], ["M9", 314.160, 111.000], ["M9", 314.160, 118.000], ["M9", 314.160, 125.000], ["M9", 308.160, 111.000], ["M9", 308.160, 118.000], ["M9", 308.160, 125.000], ["M9", 314.160, 161.000], ["M9", 314.160, 168.000], ["M9", 314.160, 175.000], ["M9", 308.160, 161.000], ["M9", 308.160, 168.000], ["M9", 308.160, 175.000], ["M9", 368.160, 11.000], ["M9", 368.160, 18.000], ["M9", 368.160, 25.000], ["M9", 362.160, 11.000], ["M9", 362.160, 18.000], ["M9", 362.160, 25.000], ["M9", 356.160, 11.000], ["M9", 356.160, 18.000], ["M9", 356.160, 25.000], ["M9", 368.160, 61.000], ["M9", 368.160, 68.000], ["M9", 368.160, 75.000], ["M9", 362.160, 61.000], ["M9", 362.160, 68.000], ["M9", 362.160, 75.000], ["M9", 356.160, 61.000], ["M9", 356.160, 68.000], ["M9", 356.160, 75.000], ["M9", 368.160, 111.000], ["M9", 368.160, 118.000], ["M9", 368.160, 125.000], ["M9", 362.160, 111.000], ["M9", 362.160, 118.000], ["M9", 362.160, 125.000], ["M9", 356.160, 111.000], ["M9", 356.160, 118.000], ["M9", 356.160, 125.000], ["M9", 368.160, 161.000], ["M9", 368.160, 168.000], ["M9", 368.160, 175.000], ["M9", 362.160, 161.000], ["M9", 362.160, 168.000], ["M9", 362.160, 175.000], ["M9", 356.160, 161.000], ["M9", 356.160, 168.000], ["M9", 356.160, 175.000]]
sources.VSS = [["M9", 17.160, 36.000], ["M9", 17.160, 43.000], ["M9", 17.160, 50.000], ["M9", 11.160, 36.000], ["M9", 11.160, 43.000], ["M9", 11.160, 50.000], ["M9", 17.160, 86.000], ["M9", 17.160, 93.000], ["M9", 17.160, 100.000], ["M9", 11.160, 86.000], ["M9", 11.160, 93.000], ["M9", 11.160, 100.000], ["M9", 17.160, 136.000], ["M9", 17.160, 143.000], ["M9", 17.160, 150.000], ["M9", 11.160, 136.000], ["M9", 11.160, 143.000], ["M9", 11.160, 150.000], ["M9", 65.160, 36.000], ["M9", 65.160, 43.000], ["M9", 65.160, 50.000], ["M9", 59.160, 36.000], ["M9", 59.160, 43.000], ["M9", 59.160, 50.000], ["M9", 65.160, 86.000], ["M9", 65.160, 93.000], ["M9", 65.160, 100.000], ["M9", 59.160, 86.000], ["M9", 59.160, 93.000], ["M9", 59.160, 100.000], ["M9", 65.160, 136.000], ["M9", 65.160, 143.000], ["M9", 65.160, 150.000], ["M9", 59.160, 136.000], ["M9", 59.160, 143.000], ["M9", 59.160, 150.000], ["M9", 119.160, 36.000], ["M9", 119.160, 43.000], ["M9", 119.160, 50.000], ["M9", 113.160, 36.000], ["M9", 113.160, 43.000], ["M9", 113.160, 50.000], ["M9", 107.160, 36.000], ["M9", 107.160, 43.000], ["M9", 107.160, 50.000], ["M9", 119.160, 86.000], ["M9", 119.160, 93.000], ["M9", 119.160, 100.000], ["M9", 113.160, 86.000], ["M9", 113.160, 93.000], ["M9", 113.160, 100.000], ["M9", 107.160, 86.000], ["M9", 107.160, 93.000], ["M9", 107.160, 100.000], ["M9", 119.160, 136.000], ["M9", 119.160, 143.000], ["M9", 119.160, 150.000], ["M9", 113.160, 136.000], ["M9", 113.160, 143.000], ["M9", 113.160, 150.000], ["M9", 107.160, 136.000], ["M9", 107.160, 143.000], ["M9", 107.160, 150.000], ["M9", 167.160, 36.000], ["M9", 167.160, 43.000], ["M9", 167.160, 50.000], ["M9", 161.160, 36.000], ["M9", 161.160, 43.000], ["M9", 161.160, 50.000], ["M9", 167.160, 86.000], ["M9", 167.160, 93.000], ["M9", 167.160, 100.000], ["M9", 161.160, 86.000], ["M9", 161.160, 93.000], ["M9", 161.160, 100.000], ["M9", 167.160, 136.000], ["M9", 167.160, 143.000], ["M9", 167.160, 150.000], ["M9", 161.160, 136.000], ["M9", 161.160, 143.000], ["M9", 161.160, 150.000], ["M9", 215.160, 36.000], ["M9", 215.160, 43.000], ["M9", 215.160, 50.000], ["M9", 209.160, 36.000], ["M9", 209.160, 43.000], ["M9", 209.160, 50.000], ["M9", 215.160, 86.000], ["M9", 215.160, 93.000], ["M9", 215.160, 100.000], ["M9", 209.160, 86.000], ["M9", 209.160, 93.000], ["M9", 209.160, 100.000], ["M9", 215.160, 136.000], ["M9", 215.160, 143.000], ["M9", 215.160, 150.000], ["M9", 209.160, 136.000], ["M9", 209.160, 143.000], ["M9", 209.160, 150.000], ["M9", 269.160, 36.000], ["M9", 269.160, 43.000], ["M9", 269.160, 50.000], ["M9", 263.160, 36.000], ["M9", 263.160, 43.000], ["M9", 263.160, 50.000], ["M9", 257.160, 36.000], ["M9", 257.160, 43.000], ["M9", 257.160, 50.000], ["M9", 269.160, 86.000], ["M9", 269.160, 93.000], ["M9", 269.160, 100.000], ["M9", 263.160, 86.000], ["M9", 263.160, 93.000], ["M9", 263.160, 100.000], ["M9", 257.160, 86.000], ["M9", 257.160, 93.000], ["M9", 257.160, 100.000], ["M9", 269.160, 136.000], ["M9", 269.160, 143.000], ["M9", 269.160, 150.000], ["M9", 263.160, 136.000], ["M9", 263.160, 143.000], ["M9", 263.160, 150.000], ["M9", 257.160, 136.000], ["M9", 257.160, 143.000], ["M9", 257.160, 150.000], ["M9", 317.160, 36.000], ["M9", 317.160, 43.000], ["M9", 317.160, 50.000], ["M9", 311.160, 36.000], ["M9", 311.160, 43.000], ["M9", 311.160, 50.000], ["M9", 317.160, 86.000], ["M9", 317.160, 93.000], ["M9", 317.160, 100.000], ["M9", 311.160, 86.000], ["M9", 311.160, 93.000], ["M9", 311.160, 100.000], ["M9", 317.160, 136.000], ["M9", 317.160, 143.000], ["M9", 317.160, 150.000], ["M9", 311.160, 136.000], ["M9", 311.160, 143.000], ["M9", 311.160, 150.000], ["M9", 365.160, 36.000], ["M9", 365.160, 43.000], ["M9", 365.160, 50.000], ["M9", 359.160, 36.000], ["M9", 359.160, 43.000], ["M9", 359.160, 50.000], ["M9", 365.160, 86.000], ["M9", 365.160, 93.000], ["M9", 365.160, 100.000], ["M9", 359.160, 86.000], ["M9", 359.160, 93.000], ["M9", 359.160, 100.000], ["M9", 365.160, 136.000], ["M9", 365.160, 143.000], ["M9", 365.160, 150.000], ["M9", 359.160, 136.000], ["M9", 359.160, 143.000], ["M9", 359.160, 150.000]]
