include = "signoff/lane6.limits.toml"
design = "designs/lane6_fill.json"
patience = 2

# Release 4.2: release 4.1's lane file list with the fill's held-sample
# reload, laid out anew on the outline and pins of release 4.1's lane.
# The synthesis of that list is what the layout is proved equal to.
[files]
synth = "build/lane6_fill/1_synth.v"
def = "build/lane6_fill/final.def"
gds = "build/lane6_fill/final.gds"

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
