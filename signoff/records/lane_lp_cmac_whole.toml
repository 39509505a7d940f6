include = "signoff/lane_lp.limits.toml"
design = "build/lp_levers/lane_lp_cmac.json"
patience = 2

# Record only: the lane of release 1.1 with only the clock gates of the CMAC's register groups and the datapath's operand registers, built as lane_lp
# (make lp-levers), for the power of that lever on its own. Its design file
# is made by the same target.

[files]
synth = "build/lane_lp_cmac/1_synth.v"
def = "build/lane_lp_cmac/final.def"
gds = "build/lane_lp_cmac/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# lane port budgets, half the period each way
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# macros
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location in the layout flow"

# structure
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "configuration accesses are 32-bit words, so the byte address bits below the word carry nothing that the lane uses"
