# The 1.2 GHz grade of the lane partition: the lane of the 1.0 GHz
# cluster, closed at a 0.833 ns core period with the same outline, layers,
# scan shift, uncertainties and IR-drop share.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# 2.5 mW per macro at 1.0 GHz, scaled with the clock to 1.2 GHz
[power]
macro_mw = { fakeram7_128x64 = 3.0, fakeram7_256x32 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the outline of the 1.0 GHz lane, so that either grade takes the same place
[[goal]]
figure = "die_area_um2"
max = 9500
