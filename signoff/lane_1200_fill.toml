include = "signoff/lane_1200.limits.toml"
design = "designs/lane_1200_fill.json"
patience = 2

# Release 2.3: release 2.2's lane file list with the fill's held-sample
# reload, laid out anew on the outline and pins of release 2.2's lane.
# The synthesis of that list is what the layout is proved equal to.
[files]
synth = "build/lane_1200_fill/1_synth.v"
def = "build/lane_1200_fill/final.def"
gds = "build/lane_1200_fill/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/grade_1200/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1200/lane_shift.sdc"]

# lane port budgets, half the period each way as in the 1.0 GHz grade
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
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
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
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
