include = "signoff/lane.limits.toml"
design = "designs/lane_seq.json"
patience = 2

# Release 1.3: the lane of release 1.2 after the metal-only ECO of the
# sequencer's kernel-buffer hold, on its spare cells. The file list is
# release 1.2's with the sequencer patch, and the synthesis of that list
# is what the layout is proved equal to.
[files]
synth = "build/lane_seq/1_synth.v"
def = "build/lane_seq/final.def"
gds = "build/lane_seq/final.gds"

# The ECO changes the metal and via layers up to M3 alone: a spare NOR2
# and a spare inverter join the logic through M1 pins, V1, M2, V2 and M3,
# and every wire that it does not touch is held where release 1.2 put it.
[frozen]
start = "build/lane/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline", "ports"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change on the spare cells of release 1.2, routed on M2 and M3"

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

# A wrong ECO: the new NOR2 keeps its second input on the tie net, so the
# stall keeps holding kernel-buffer reads after a SWAP and the layout
# differs from the patched RTL.
[[fault]]
patch = "tests/faults/seq_eco_loop.patch"
build = "make SEQ_ECO=1 seq-rerun-lane_seq"
fails = "equiv"
needs = ["build/lane/11_finish.odb", "build/lane_seq/eco_terms.tcl", "build/lane_seq/1_synth.v", "build/tech/sram_macros.tsv"]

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
