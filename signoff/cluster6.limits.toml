# The top of the six-lane cluster: release 3.0's top (the low-power 1.0 GHz
# grade) with six lanes and an eight-port switch, on an outline about twice as
# wide as tall, with the same period, ports, port budgets, layers, APB and
# scan clocks, uncertainties, IR-drop share and cycle behaviour. Power is
# taken on the functional mode's workload run at the typical corner, as for
# release 3.0 (211.27 mW with eight lanes, of which 8.41 mW are the top's own
# cells).
kind = "block"
kit = "asap7"
cells = 27000

[limits]
ir_drop_pct = 1.5

[power]
mode = "func"
corner = "TT"
workload = "test=workload"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "s_axis*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_lanes"
min = 6
max = 6

[[goal]]
figure = "simd_cmacs_per_lane_kcycle"
value = "bench_simd_cmacs_per_kcycle / bench_lanes"
min = 990

[[goal]]
figure = "bench_stream_samples_per_kcycle"
min = 990

[[goal]]
figure = "bench_hop_latency_max_cycles"
max = 6

[[goal]]
figure = "hop_latency_spread_cycles"
value = "bench_hop_latency_max_cycles - bench_hop_latency_min_cycles"
max = 0

[[goal]]
figure = "bench_broadcast_skew_cycles"
max = 0

# two rows of three lanes of about 9,400 um2 with the spine between, about
# 378 x 189 um
[[goal]]
figure = "die_area_um2"
max = 74000

# six times the lane's goal and the top's own cells, about 7 mW with an
# eight-port switch; the lanes count with their own runs' figure
[[goal]]
figure = "power_mw"
max = 170.0
