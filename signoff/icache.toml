include = "signoff/icache.limits.toml"
design = "designs/icache.json"

[files]
synth = "build/icache/1_synth.v"
odb = "build/icache/6_final.odb"
gds = "build/icache/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/icache.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icache.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "icache_bank"
lef = "build/icache_bank/icache_bank.lef"
gds = "build/icache_bank/6_final.gds"
lib = { slow = "build/icache_bank/icache_bank_SS.lib", typical = "build/icache_bank/icache_bank_TT.lib", fast = "build/icache_bank/icache_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ahb_hresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
