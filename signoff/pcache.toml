include = "signoff/pcache.limits.toml"
design = "design.json"
patience = 8

# the finished bank's views; the early run before the bank is routed takes its early views
[vars]
bank_views = "views"

[files]
synth = "build/pcache/1_synth.v"
odb = "build/pcache/final.odb"
gds = "build/pcache/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcache.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcache.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "pcache_bank"
lef = "build/pcache_bank/$bank_views/pcache_bank.lef"
gds = "build/pcache_bank/final.gds"
lib = { slow = "build/pcache_bank/$bank_views/pcache_bank_SS.lib", typical = "build/pcache_bank/$bank_views/pcache_bank_TT.lib", fast = "build/pcache_bank/$bank_views/pcache_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

[power]
workload = "test=workload"

# ports that the locked budgets leave out: scan, resets and clocks in func, every port in shift.
# In func the scan ports carry no data and have a token outside budget (see the functional constraints).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# raw resets from the west edge, each into its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "asynchronous assertion, release through the synchronizer of the reset's own clock"

# the top's register ring node: the only top logic that spans core_clk and reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.control", "u_ring_node.action_request", "u_ring_node.clear_acknowledge", "u_ring_node.copy_request", "u_ring_node.copy_acknowledge"]
reason = "the control bit is static between writes; action requests and acknowledges are four-phase levels and the counter copy a two-phase toggle, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot"]
to = ["u_ring_node.counter_copy"]
reason = "the core_clk snapshot is loaded when the copy request arrives and held until its acknowledge has passed the reg_clk synchronizer, which alone enables the copy's clock gate"
