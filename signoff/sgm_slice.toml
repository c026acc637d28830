include = "signoff/sgm_slice.limits.toml"
design = "designs/sgm_slice.json"
patience = 4

[files]
synth = "build/sgm_slice/1_synth.v"
odb = "build/sgm_slice/6_final.odb"
gds = "build/sgm_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgm_slice.sdc"]

# Slice port budgets: every port is registered at both ends, and the top's wire to the
# far row of slices takes the larger share, so 60% of the period lies outside the slice
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.666]
output_ns = [0.0, 0.666]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/sgm_macro_trace_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/sgm_macro_trace_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database"

[[allow]]
what = "constant_output"
names = ["out_lane[56]", "out_lane[57]", "out_lane[58]", "out_lane[59]", "spill_lane[56]", "spill_lane[57]", "spill_lane[58]", "spill_lane[59]", "spill_lane[60]", "spill_lane[61]"]
reason = "bits that the lane formats reserve as zero: [59:56] of an out lane and [61:56] of a spill lane"
