# The low-power version of the 1.0 GHz cluster: the top of the 1.0 GHz
# cluster with the same period, outline, ports, layers, APB and scan clocks,
# uncertainties, IR-drop share and cycle behaviour, and at least a tenth less
# power in its logic. Power is taken on the functional mode's workload run at
# the typical corner, as for release 1.1 (313.11 mW, of which 120.0 mW are the
# 48 macros).
kind = "block"
kit = "asap7"
cells = 34000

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
max = 8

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

# the outline of the 1.0 GHz cluster, so that either version takes the same place
[[goal]]
figure = "die_area_um2"
max = 96000

# logic power (all but the macros' 120.0 mW) at most 90% of release 1.1's
# 193.11 mW. The lanes count with their own runs' figure, eight times the
# lane's, so about 8.5 mW of the 193.11 mW is the top's own logic.
[[goal]]
figure = "power_mw"
max = 293.8
