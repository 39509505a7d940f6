kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.5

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

# Outline at RTL freeze: eight lanes of 97.0 x 96.9 um at 52% utilisation,
# channels of at most 12 um and the spine (427.0 x 222.2 um)
[[goal]]
figure = "die_area_um2"
max = 96000
