# The low-power version of the 1.0 GHz lane partition: the lane of the
# 1.0 GHz cluster with the same period, outline, layers, scan shift,
# uncertainties and IR-drop share, and at least a tenth less power in its
# logic. Power is taken on the functional mode's workload run at the typical
# corner, as for release 1.1 (38.08 mW, of which 15.0 mW are the six macros).
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
mode = "func"
corner = "TT"
workload = "test=workload"
macro_mw = { fakeram7_128x64 = 2.5, fakeram7_256x32 = 2.5 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the outline of the 1.0 GHz lane, so that either version takes the same place
[[goal]]
figure = "die_area_um2"
max = 9500

# 35.7 mW leaves 20.7 mW for the logic (all but the macros' 15.0 mW):
# 89.7% of release 1.1's 23.08 mW. The figure is that of the lane instance
# that the design names, lane 0, the SIMD master in the workload.
[[goal]]
figure = "power_mw"
max = 35.7
