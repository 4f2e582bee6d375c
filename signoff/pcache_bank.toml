include = "signoff/pcache_bank.limits.toml"
design = "designs/pcache_bank.json"
patience = 4

[files]
synth = "build/pcache_bank/1_synth.v"
odb = "build/pcache_bank/final.odb"
gds = "build/pcache_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcache_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcache_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# bank port budgets, derived from the top's pipeline in the block specification
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

[power]
workload = "test=workload"

# register ring node: the only logic that spans core_clk and reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.control", "u_ring_node.action_request", "u_ring_node.clear_acknowledge", "u_ring_node.invalidate_action.invalidate_acknowledge", "u_ring_node.copy_request", "u_ring_node.copy_acknowledge"]
reason = "the control bit is static between writes; action requests and acknowledges are four-phase levels and the counter copy a two-phase toggle, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot"]
to = ["u_ring_node.counter_copy"]
reason = "the core_clk snapshot is loaded when the copy request arrives and held until its acknowledge has passed the reg_clk synchronizer, which alone enables the copy's clock gate"
