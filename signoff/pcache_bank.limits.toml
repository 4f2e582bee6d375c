kind = "block"
kit = "asap7"
cells = 44000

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

[routing]
top_layer = "M6"

[limits]
ir_drop_pct = 0.8

[power.macro_mw]
fakeram_256x64 = 3.0

# outline at RTL freeze: 52% utilization
[[goal]]
figure = "die_area_um2"
max = 11755
