include = ["signoff/sgm_top.limits.toml", "signoff/sgm_top_power.toml"]
design = "designs/sgm_top.json"
patience = 8

[files]
synth = "build/sgm_top_synth/1_synth.v"
odb = "build/sgm_top/6_final.odb"
gds = "build/sgm_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgm_top.sdc"]

[[macro]]
name = "sgm_slice"
lef = "build/sgm_slice/sgm_slice.lef"
gds = "build/sgm_slice/6_final.gds"
lib = { slow = "build/sgm_slice/sgm_slice_slow.lib", typical = "build/sgm_slice/sgm_slice_typical.lib", fast = "build/sgm_slice/sgm_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/sgm_macro_trace_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/sgm_macro_trace_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain passes from the top into a slice"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset reaches only the two-stage reset synchronizer"

# The bump sources are generated from the power grid by scripts/power_sources.tcl
[[rebuilt]]
committed = "signoff/sgm_top_power.toml"
built = "build/sgm_top/power_sources.toml"
