include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"
patience = 3

# Lane views: the routed lane's by default; CI's early run points them at the placed lane.
[vars]
lane_lef = "build/lane/final/slc_lane.lef"
lane_gds = "build/lane/final.gds"
lane_lib_slow = "build/lane/final/slc_lane_slow.lib"
lane_lib_typical = "build/lane/final/slc_lane_typical.lib"
lane_lib_fast = "build/lane/final/slc_lane_fast.lib"

[files]
synth = "build/cluster/1_synth.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axis*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"

# Package feed: a point on each M9 strap under every 16 um pad, the pads on
# a 50 um pitch for each rail and the rails interleaved. The lines come from
# make feed-points-cluster. Each lane draws what the lane's own workload
# run gives (38.05 mW, signoff/lane.toml), since its timing model carries
# no power.
[power]
macro_mw.slc_lane = 38.05
sources.VDD = [["M9", 14.160, 6.000], ["M9", 14.160, 13.000], ["M9", 14.160, 20.000], ["M9", 8.160, 6.000], ["M9", 8.160, 13.000], ["M9", 8.160, 20.000], ["M9", 14.160, 56.000], ["M9", 14.160, 63.000], ["M9", 14.160, 70.000], ["M9", 8.160, 56.000], ["M9", 8.160, 63.000], ["M9", 8.160, 70.000], ["M9", 14.160, 106.000], ["M9", 14.160, 113.000], ["M9", 14.160, 120.000], ["M9", 8.160, 106.000], ["M9", 8.160, 113.000], ["M9", 8.160, 120.000], ["M9", 14.160, 156.000], ["M9", 14.160, 163.000], ["M9", 14.160, 170.000], ["M9", 8.160, 156.000], ["M9", 8.160, 163.000], ["M9", 8.160, 170.000], ["M9", 14.160, 206.000], ["M9", 14.160, 213.000], ["M9", 14.160, 220.000], ["M9", 8.160, 206.000], ["M9", 8.160, 213.000], ["M9", 8.160, 220.000], ["M9", 68.160, 6.000], ["M9", 68.160, 13.000], ["M9", 68.160, 20.000], ["M9", 62.160, 6.000], ["M9", 62.160, 13.000], ["M9", 62.160, 20.000], ["M9", 56.160, 6.000], ["M9", 56.160, 13.000], ["M9", 56.160, 20.000], ["M9", 68.160, 56.000], ["M9", 68.160, 63.000], ["M9", 68.160, 70.000], ["M9", 62.160, 56.000], ["M9", 62.160, 63.000], ["M9", 62.160, 70.000], ["M9", 56.160, 56.000], ["M9", 56.160, 63.000], ["M9", 56.160, 70.000], ["M9", 68.160, 106.000], ["M9", 68.160, 113.000], ["M9", 68.160, 120.000], ["M9", 62.160, 106.000], ["M9", 62.160, 113.000], ["M9", 62.160, 120.000], ["M9", 56.160, 106.000], ["M9", 56.160, 113.000], ["M9", 56.160, 120.000], ["M9", 68.160, 156.000], ["M9", 68.160, 163.000], ["M9", 68.160, 170.000], ["M9", 62.160, 156.000], ["M9", 62.160, 163.000], ["M9", 62.160, 170.000], ["M9", 56.160, 156.000], ["M9", 56.160, 163.000], ["M9", 56.160, 170.000], ["M9", 68.160, 206.000], ["M9", 68.160, 213.000], ["M9", 68.160, 220.000], ["M9", 62.160, 206.000], ["M9", 62.160, 213.000], ["M9", 62.160, 220.000], ["M9", 56.160, 206.000], ["M9", 56.160, 213.000], ["M9", 56.160, 220.000], ["M9", 116.160, 6.000], ["M9", 116.160, 13.000], ["M9", 116.160, 20.000], ["M9", 110.160, 6.000], ["M9", 110.160, 13.000], ["M9", 110.160, 20.000], ["M9", 116.160, 56.000], ["M9", 116.160, 63.000], ["M9", 116.160, 70.000], ["M9", 110.160, 56.000], ["M9", 110.160, 63.000], ["M9", 110.160, 70.000], ["M9", 116.160, 106.000], ["M9", 116.160, 113.000], ["M9", 116.160, 120.000], ["M9", 110.160, 106.000], ["M9", 110.160, 113.000], ["M9", 110.160, 120.000], ["M9", 116.160, 156.000], ["M9", 116.160, 163.000], ["M9", 116.160, 170.000], ["M9", 110.160, 156.000], ["M9", 110.160, 163.000], ["M9", 110.160, 170.000], ["M9", 116.160, 206.000], ["M9", 116.160, 213.000], ["M9", 116.160, 220.000], ["M9", 110.160, 206.000], ["M9", 110.160, 213.000], ["M9", 110.160, 220.000], ["M9", 164.160, 6.000], ["M9", 164.160, 13.000], ["M9", 164.160, 20.000], ["M9", 158.160, 6.000], ["M9", 158.160, 13.000], ["M9", 158.160, 20.000], ["M9", 164.160, 56.000], ["M9", 164.160, 63.000], ["M9", 164.160, 70.000], ["M9", 158.160, 56.000], ["M9", 158.160, 63.000], ["M9", 158.160, 70.000], ["M9", 164.160, 106.000], ["M9", 164.160, 113.000], ["M9", 164.160, 120.000], ["M9", 158.160, 106.000], ["M9", 158.160, 113.000], ["M9", 158.160, 120.000], ["M9", 164.160, 156.000], ["M9", 164.160, 163.000], ["M9", 164.160, 170.000], ["M9", 158.160, 156.000], ["M9", 158.160, 163.000], ["M9", 158.160, 170.000], ["M9", 164.160, 206.000], ["M9", 164.160, 213.000], ["M9", 164.160, 220.000], ["M9", 158.160, 206.000], ["M9", 158.160, 213.000], ["M9", 158.160, 220.000], ["M9", 218.160, 6.000], ["M9", 218.160, 13.000], ["M9", 218.160, 20.000], ["M9", 212.160, 6.000], ["M9", 212.160, 13.000], ["M9", 212.160, 20.000], ["M9", 206.160, 6.000], ["M9", 206.160, 13.000], ["M9", 206.160, 20.000], ["M9", 218.160, 56.000], ["M9", 218.160, 63.000], ["M9", 218.160, 70.000], ["M9", 212.160, 56.000], ["M9", 212.160, 63.000], ["M9", 212.160, 70.000], ["M9", 206.160, 56.000], ["M9", 206.160, 63.000], ["M9", 206.160, 70.000], ["M9", 218.160, 106.000], ["M9", 218.160, 113.000], ["M9", 218.160, 120.000], ["M9", 212.160, 106.000], ["M9", 212.160, 113.000], ["M9", 212.160, 120.000], ["M9", 206.160, 106.000], ["M9", 206.160, 113.000], ["M9", 206.160, 120.000], ["M9", 218.160, 156.000], ["M9", 218.160, 163.000], ["M9", 218.160, 170.000], ["M9", 212.160, 156.000], ["M9", 212.160, 163.000], ["M9", 212.160, 170.000], ["M9", 206.160, 156.000], ["M9", 206.160, 163.000], ["M9", 206.160, 170.000], ["M9", 218.160, 206.000], ["M9", 218.160, 213.000], ["M9", 218.160, 220.000], ["M9", 212.160, 206.000], ["M9", 212.160, 213.000], ["M9", 212.160, 220.000], ["M9", 206.160, 206.000], ["M9", 206.160, 213.000], ["M9", 206.160, 220.000], ["M9", 266.160, 6.000], ["M9", 266.160, 13.000], ["M9", 266.160, 20.000], ["M9", 260.160, 6.000], ["M9", 260.160, 13.000], ["M9", 260.160, 20.000], ["M9", 266.160, 56.000], ["M9", 266.160, 63.000], ["M9", 266.160, 70.000], ["M9", 260.160, 56.000], ["M9", 260.160, 63.000], ["M9", 260.160, 70.000], ["M9", 266.160, 106.000], ["M9", 266.160, 113.000], ["M9", 266.160, 120.000], ["M9", 260.160, 106.000], ["M9", 260.160, 113.000], ["M9", 260.160, 120.000], ["M9", 266.160, 156.000], ["M9", 266.160, 163.000], ["M9", 266.160, 170.000], ["M9", 260.160, 156.000], ["M9", 260.160, 163.000], ["M9", 260.160, 170.000], ["M9", 266.160, 206.000], ["M9", 266.160, 213.000], ["M9", 266.160, 220.000], ["M9", 260.160, 206.000], ["M9", 260.160, 213.000], ["M9", 260.160, 220.000], ["M9", 314.160, 6.000], ["M9", 314.160, 13.000], ["M9", 314.160, 20.000], ["M9", 308.160, 6.000], ["M9", 308.160, 13.000], ["M9", 308.160, 20.000], ["M9", 314.160, 56.000], ["M9", 314.160, 63.000], ["M9", 314.160, 70.000], ["M9", 308.160, 56.000], ["M9", 308.160, 63.000], ["M9", 308.160, 70.000], ["M9", 314.160, 106.000], ["M9", 314.160, 113.000], ["M9", 314.160, 120.000], ["M9", 308.160, 106.000], ["M9", 308.160, 113.000], ["M9", 308.160, 120.000], ["M9", 314.160, 156.000], ["M9", 314.160, 163.000], ["M9", 314.160, 170.000], ["M9", 308.160, 156.000], ["M9", 308.160, 163.000], ["M9", 308.160, 170.000], ["M9", 314.160, 206.000], ["M9", 314.160, 213.000], ["M9", 314.160, 220.000], ["M9", 308.160, 206.000], ["M9", 308.160, 213.000], ["M9", 308.160, 220.000], ["M9", 368.160, 6.000], ["M9", 368.160, 13.000], ["M9", 368.160, 20.000], ["M9", 362.160, 6.000], ["M9", 362.160, 13.000], ["M9", 362.160, 20.000], ["M9", 356.160, 6.000], ["M9", 356.160, 13.000], ["M9", 356.160, 20.000], ["M9", 368.160, 56.000], ["M9", 368.160, 63.000], ["M9", 368.160, 70.000], ["M9", 362.160, 56.000], ["M9", 362.160, 63.000], ["M9", 362.160, 70.000], ["M9", 356.160, 56.000], ["M9", 356.160, 63.000], ["M9", 356.160, 70.000], ["M9", 368.160, 106.000], ["M9", 368.160, 113.000], ["M9", 368.160, 120.000], ["M9", 362.160, 106.000], ["M9", 362.160, 113.000], ["M9", 362.160, 120.000], ["M9", 356.160, 106.000], ["M9", 356.160, 113.000], ["M9", 356.160, 120.000], ["M9", 368.160, 156.000], ["M9", 368.160, 163.000], ["M9", 368.160, 170.000], ["M9", 362.160, 156.000], ["M9", 362.160, 163.000], ["M9", 362.160, 170.000], ["M9", 356.160, 156.000], ["M9", 356.160, 163.000], ["M9", 356.160, 170.000], ["M9", 368.160, 206.000], ["M9", 368.160, 213.000], ["M9", 368.160, 220.000], ["M9", 362.160, 206.000], ["M9", 362.160, 213.000], ["M9", 362.160, 220.000], ["M9", 356.160, 206.000], ["M9", 356.160, 213.000], ["M9", 356.160, 220.000], ["M9", 416.160, 6.000], ["M9", 416.160, 13.000], ["M9", 416.160, 20.000], ["M9", 410.160, 6.000], ["M9", 410.160, 13.000], ["M9", 410.160, 20.000], ["M9", 416.160, 56.000], ["M9", 416.160, 63.000], ["M9", 416.160, 70.000], ["M9", 410.160, 56.000], ["M9", 410.160, 63.000], ["M9", 410.160, 70.000], ["M9", 416.160, 106.000], ["M9", 416.160, 113.000], ["M9", 416.160, 120.000], ["M9", 410.160, 106.000], ["M9", 410.160, 113.000], ["M9", 410.160, 120.000], ["M9", 416.160, 156.000], ["M9", 416.160, 163.000], ["M9", 416.160, 170.000], ["M9", 410.160, 156.000], ["M9", 410.160, 163.000], ["M9", 410.160, 170.000], ["M9", 416.160, 206.000], ["M9", 416.160, 213.000], ["M9", 416.160, 220.000], ["M9", 410.160, 206.000], ["M9", 410.160, 213.000], ["M9", 410.160, 220.000]]
sources.VSS = [["M9", 17.160, 31.000], ["M9", 17.160, 38.000], ["M9", 17.160, 45.000], ["M9", 11.160, 31.000], ["M9", 11.160, 38.000], ["M9", 11.160, 45.000], ["M9", 17.160, 81.000], ["M9", 17.160, 88.000], ["M9", 17.160, 95.000], ["M9", 11.160, 81.000], ["M9", 11.160, 88.000], ["M9", 11.160, 95.000], ["M9", 17.160, 131.000], ["M9", 17.160, 138.000], ["M9", 17.160, 145.000], ["M9", 11.160, 131.000], ["M9", 11.160, 138.000], ["M9", 11.160, 145.000], ["M9", 17.160, 181.000], ["M9", 17.160, 188.000], ["M9", 17.160, 195.000], ["M9", 11.160, 181.000], ["M9", 11.160, 188.000], ["M9", 11.160, 195.000], ["M9", 65.160, 31.000], ["M9", 65.160, 38.000], ["M9", 65.160, 45.000], ["M9", 59.160, 31.000], ["M9", 59.160, 38.000], ["M9", 59.160, 45.000], ["M9", 65.160, 81.000], ["M9", 65.160, 88.000], ["M9", 65.160, 95.000], ["M9", 59.160, 81.000], ["M9", 59.160, 88.000], ["M9", 59.160, 95.000], ["M9", 65.160, 131.000], ["M9", 65.160, 138.000], ["M9", 65.160, 145.000], ["M9", 59.160, 131.000], ["M9", 59.160, 138.000], ["M9", 59.160, 145.000], ["M9", 65.160, 181.000], ["M9", 65.160, 188.000], ["M9", 65.160, 195.000], ["M9", 59.160, 181.000], ["M9", 59.160, 188.000], ["M9", 59.160, 195.000], ["M9", 119.160, 31.000], ["M9", 119.160, 38.000], ["M9", 119.160, 45.000], ["M9", 113.160, 31.000], ["M9", 113.160, 38.000], ["M9", 113.160, 45.000], ["M9", 107.160, 31.000], ["M9", 107.160, 38.000], ["M9", 107.160, 45.000], ["M9", 119.160, 81.000], ["M9", 119.160, 88.000], ["M9", 119.160, 95.000], ["M9", 113.160, 81.000], ["M9", 113.160, 88.000], ["M9", 113.160, 95.000], ["M9", 107.160, 81.000], ["M9", 107.160, 88.000], ["M9", 107.160, 95.000], ["M9", 119.160, 131.000], ["M9", 119.160, 138.000], ["M9", 119.160, 145.000], ["M9", 113.160, 131.000], ["M9", 113.160, 138.000], ["M9", 113.160, 145.000], ["M9", 107.160, 131.000], ["M9", 107.160, 138.000], ["M9", 107.160, 145.000], ["M9", 119.160, 181.000], ["M9", 119.160, 188.000], ["M9", 119.160, 195.000], ["M9", 113.160, 181.000], ["M9", 113.160, 188.000], ["M9", 113.160, 195.000], ["M9", 107.160, 181.000], ["M9", 107.160, 188.000], ["M9", 107.160, 195.000], ["M9", 167.160, 31.000], ["M9", 167.160, 38.000], ["M9", 167.160, 45.000], ["M9", 161.160, 31.000], ["M9", 161.160, 38.000], ["M9", 161.160, 45.000], ["M9", 167.160, 81.000], ["M9", 167.160, 88.000], ["M9", 167.160, 95.000], ["M9", 161.160, 81.000], ["M9", 161.160, 88.000], ["M9", 161.160, 95.000], ["M9", 167.160, 131.000], ["M9", 167.160, 138.000], ["M9", 167.160, 145.000], ["M9", 161.160, 131.000], ["M9", 161.160, 138.000], ["M9", 161.160, 145.000], ["M9", 167.160, 181.000], ["M9", 167.160, 188.000], ["M9", 167.160, 195.000], ["M9", 161.160, 181.000], ["M9", 161.160, 188.000], ["M9", 161.160, 195.000], ["M9", 215.160, 31.000], ["M9", 215.160, 38.000], ["M9", 215.160, 45.000], ["M9", 209.160, 31.000], ["M9", 209.160, 38.000], ["M9", 209.160, 45.000], ["M9", 215.160, 81.000], ["M9", 215.160, 88.000], ["M9", 215.160, 95.000], ["M9", 209.160, 81.000], ["M9", 209.160, 88.000], ["M9", 209.160, 95.000], ["M9", 215.160, 131.000], ["M9", 215.160, 138.000], ["M9", 215.160, 145.000], ["M9", 209.160, 131.000], ["M9", 209.160, 138.000], ["M9", 209.160, 145.000], ["M9", 215.160, 181.000], ["M9", 215.160, 188.000], ["M9", 215.160, 195.000], ["M9", 209.160, 181.000], ["M9", 209.160, 188.000], ["M9", 209.160, 195.000], ["M9", 269.160, 31.000], ["M9", 269.160, 38.000], ["M9", 269.160, 45.000], ["M9", 263.160, 31.000], ["M9", 263.160, 38.000], ["M9", 263.160, 45.000], ["M9", 257.160, 31.000], ["M9", 257.160, 38.000], ["M9", 257.160, 45.000], ["M9", 269.160, 81.000], ["M9", 269.160, 88.000], ["M9", 269.160, 95.000], ["M9", 263.160, 81.000], ["M9", 263.160, 88.000], ["M9", 263.160, 95.000], ["M9", 257.160, 81.000], ["M9", 257.160, 88.000], ["M9", 257.160, 95.000], ["M9", 269.160, 131.000], ["M9", 269.160, 138.000], ["M9", 269.160, 145.000], ["M9", 263.160, 131.000], ["M9", 263.160, 138.000], ["M9", 263.160, 145.000], ["M9", 257.160, 131.000], ["M9", 257.160, 138.000], ["M9", 257.160, 145.000], ["M9", 269.160, 181.000], ["M9", 269.160, 188.000], ["M9", 269.160, 195.000], ["M9", 263.160, 181.000], ["M9", 263.160, 188.000], ["M9", 263.160, 195.000], ["M9", 257.160, 181.000], ["M9", 257.160, 188.000], ["M9", 257.160, 195.000], ["M9", 317.160, 31.000], ["M9", 317.160, 38.000], ["M9", 317.160, 45.000], ["M9", 311.160, 31.000], ["M9", 311.160, 38.000], ["M9", 311.160, 45.000], ["M9", 317.160, 81.000], ["M9", 317.160, 88.000], ["M9", 317.160, 95.000], ["M9", 311.160, 81.000], ["M9", 311.160, 88.000], ["M9", 311.160, 95.000], ["M9", 317.160, 131.000], ["M9", 317.160, 138.000], ["M9", 317.160, 145.000], ["M9", 311.160, 131.000], ["M9", 311.160, 138.000], ["M9", 311.160, 145.000], ["M9", 317.160, 181.000], ["M9", 317.160, 188.000], ["M9", 317.160, 195.000], ["M9", 311.160, 181.000], ["M9", 311.160, 188.000], ["M9", 311.160, 195.000], ["M9", 365.160, 31.000], ["M9", 365.160, 38.000], ["M9", 365.160, 45.000], ["M9", 359.160, 31.000], ["M9", 359.160, 38.000], ["M9", 359.160, 45.000], ["M9", 365.160, 81.000], ["M9", 365.160, 88.000], ["M9", 365.160, 95.000], ["M9", 359.160, 81.000], ["M9", 359.160, 88.000], ["M9", 359.160, 95.000], ["M9", 365.160, 131.000], ["M9", 365.160, 138.000], ["M9", 365.160, 145.000], ["M9", 359.160, 131.000], ["M9", 359.160, 138.000], ["M9", 359.160, 145.000], ["M9", 365.160, 181.000], ["M9", 365.160, 188.000], ["M9", 365.160, 195.000], ["M9", 359.160, 181.000], ["M9", 359.160, 188.000], ["M9", 359.160, 195.000], ["M9", 419.160, 31.000], ["M9", 419.160, 38.000], ["M9", 419.160, 45.000], ["M9", 413.160, 31.000], ["M9", 413.160, 38.000], ["M9", 413.160, 45.000], ["M9", 407.160, 31.000], ["M9", 407.160, 38.000], ["M9", 407.160, 45.000], ["M9", 419.160, 81.000], ["M9", 419.160, 88.000], ["M9", 419.160, 95.000], ["M9", 413.160, 81.000], ["M9", 413.160, 88.000], ["M9", 413.160, 95.000], ["M9", 407.160, 81.000], ["M9", 407.160, 88.000], ["M9", 407.160, 95.000], ["M9", 419.160, 131.000], ["M9", 419.160, 138.000], ["M9", 419.160, 145.000], ["M9", 413.160, 131.000], ["M9", 413.160, 138.000], ["M9", 413.160, 145.000], ["M9", 407.160, 131.000], ["M9", 407.160, 138.000], ["M9", 407.160, 145.000], ["M9", 419.160, 181.000], ["M9", 419.160, 188.000], ["M9", 419.160, 195.000], ["M9", 413.160, 181.000], ["M9", 413.160, 188.000], ["M9", 413.160, 195.000], ["M9", 407.160, 181.000], ["M9", 407.160, 188.000], ["M9", 407.160, 195.000]]

# hardened lane
[[macro]]
name = "slc_lane"
lef = "$lane_lef"
gds = "$lane_gds"
lib = { slow = "$lane_lib_slow", typical = "$lane_lib_typical", fast = "$lane_lib_fast" }
report = "build/signoff/lane/report.json"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location in the layout flow"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin, asserted at once and released through its own two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset pin, asserted at once and released through its own two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_rst.ready_core", "u_rst.reset_apb"]
modes = ["func"]
reason = "each domain's reset state clears the other domain's half of the APB handshake through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_toggle", "u_cfg.ack_toggle", "u_cfg.u_regs.irq"]
reason = "request and acknowledge toggles of the APB handshake, and the interrupt level, each into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_wdata", "u_apb.req_addr"]
to = ["u_cfg.cap_write", "u_cfg.cap_wdata", "u_cfg.cap_addr"]
reason = "held in pclk registers while the request toggle is pending; clk captures them only after the synchronised toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.ans_err", "u_cfg.ans_rdata"]
to = ["u_apb.prdata", "u_apb.pslverr"]
reason = "held in clk registers until the acknowledge toggle has been synchronised into pclk, which alone enables their capture"
