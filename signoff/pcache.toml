include = "signoff/pcache.limits.toml"
design = "design.json"
patience = 8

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
lef = "build/pcache_bank/views/pcache_bank.lef"
gds = "build/pcache_bank/final.gds"
lib = { slow = "build/pcache_bank/views/pcache_bank_SS.lib", typical = "build/pcache_bank/views/pcache_bank_TT.lib", fast = "build/pcache_bank/views/pcache_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

[power]
workload = "test=workload"

# ports that the locked budgets leave out: scan, resets and clocks in func, every port in shift.
# In func the scan ports carry no data and have no outside budget (see the functional constraints).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
