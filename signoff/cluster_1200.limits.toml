# The 1.2 GHz grade of the cluster: the top of the 1.0 GHz cluster, closed
# at a 0.833 ns core period with the same outline, ports, layers, APB and
# scan clocks, uncertainties, IR-drop share and cycle behaviour.
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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

# The SoC's budgets at the cluster's ports stay those of the 1.0 GHz grade.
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
min = 8
max = 8

[[goal]]
figure = "simd_cmacs_per_lane_kcycle"
value = "bench_simd_cmacs_per_kcycle / bench_lanes"
min = 990

[[goal]]
figure = "bench_stream_samples_per_kcycle"
min = 990

# the grade's reason: SIMD and stream rates per second at 0.833 ns
[[goal]]
figure = "simd_gcmacs_per_s"
value = "bench_simd_cmacs_per_kcycle / 833.0"
min = 9.5

[[goal]]
figure = "stream_gsamples_per_port_s"
value = "bench_stream_samples_per_kcycle / 833.0"
min = 1.18

# every hop keeps the 4 cycles of the 1.0 GHz grade (at most 6 by the specification)
[[goal]]
figure = "bench_hop_latency_max_cycles"
max = 4

[[goal]]
figure = "bench_hop_latency_min_cycles"
min = 4

[[goal]]
figure = "hop_latency_spread_cycles"
value = "bench_hop_latency_max_cycles - bench_hop_latency_min_cycles"
max = 0

[[goal]]
figure = "bench_broadcast_skew_cycles"
max = 0

# the outline of the 1.0 GHz cluster, so that either grade takes the same place
[[goal]]
figure = "die_area_um2"
max = 96000
