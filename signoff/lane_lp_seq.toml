include = "signoff/lane_lp.limits.toml"
design = "designs/lane_lp_seq.json"
patience = 2

# Release 3.1: the lane of release 3.0 after the metal-only ECO of the
# sequencer's kernel-buffer hold, on its spare cells. The file list is
# release 3.0's with the sequencer patch, and the synthesis of that list
# is what the layout is proved equal to.
[files]
synth = "build/lane_lp_seq/1_synth.v"
def = "build/lane_lp_seq/final.def"
gds = "build/lane_lp_seq/final.gds"

# The ECO routes on M2 and M3 but for one jog: a spare NOR2 and a spare
# inverter join the logic through M1 pins, V1, M2, V2 and M3, and the new
# net reaches the sequencer's stall gate over a 0.1 um jog of M4 with two
# V3 vias, which the router takes where that pin's access is crowded on M2
# and M3. Keep-outs on M4 there stood too close to other nets' M4 wires and
# left the route open. Every other wire is held where release 3.0 put it.
[frozen]
start = "build/lane_lp/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline", "ports"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change on the spare cells of release 3.0, routed on M2 and M3 with one jog on M4"

# no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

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
