kind = "block"
kit = "asap7"
cells = 26000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ret*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "prim_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_ring_*"
modes = ["func"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 1.2

[[goal]]
figure = "bench_return_gbps"
min = 768

[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

# outline at RTL freeze: bank utilization 52%, block 1.3 to 1, channels at most 12 um
[[goal]]
figure = "die_area_um2"
max = 161663
