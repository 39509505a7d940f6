# The lane of the six-lane cluster: release 3.0's low-power 1.0 GHz lane on
# an outline of the same area, shaped so that two rows of three lanes make a
# top about twice as wide as tall. Period, layers, scan shift, uncertainties
# and IR-drop share are those of the eight-lane lane. Power is taken on the
# functional mode's workload run at the typical corner, as for release 3.0
# (25.36 mW as lane 0 of the eight-lane cluster, of which 15.0 mW are the six
# macros).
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

# the area that 52% starting utilisation gives for release 3.0's synthesised
# lane (about 9,450 um2), with room for the row grid of a new aspect ratio
[[goal]]
figure = "die_area_um2"
max = 9600

# release 3.0's lane figure with room for the six-lane workload: the lane
# instance that the design names, lane 0, the SIMD master in the workload.
[[goal]]
figure = "power_mw"
max = 27.0
