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
hold = { scan_en = 0, test_mode = 0, "u_slice_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database, which rewires the ports and each slice's two scan inputs; with scan_en = 0 a slice's scan multiplexers select the functional data, so its scan inputs reach none of its state and are held at 0 in both designs"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the AHB-Lite slave ignores them and serves a burst as single transfers (dispur-sgm interface, Transfers)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ start a transfer and IDLE and BUSY do not, so bit 1 alone decides (dispur-sgm interface, Transfers)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every register field lies in bits 7:0, and bits 31:8 are ignored on write (dispur-sgm interface, Register map)"

[[allow]]
what = "unread_input"
names = ["ing_data[56]", "ing_data[57]", "ing_data[58]", "ing_data[59]", "ing_data[60]", "ing_data[61]", "ing_data[120]", "ing_data[121]", "ing_data[122]", "ing_data[123]", "ing_data[124]", "ing_data[125]", "ing_data[184]", "ing_data[185]", "ing_data[186]", "ing_data[187]", "ing_data[188]", "ing_data[189]", "ing_data[248]", "ing_data[249]", "ing_data[250]", "ing_data[251]", "ing_data[252]", "ing_data[253]", "ing_data[312]", "ing_data[313]", "ing_data[314]", "ing_data[315]", "ing_data[316]", "ing_data[317]", "ing_data[376]", "ing_data[377]", "ing_data[378]", "ing_data[379]", "ing_data[380]", "ing_data[381]", "ing_data[440]", "ing_data[441]", "ing_data[442]", "ing_data[443]", "ing_data[444]", "ing_data[445]", "ing_data[504]", "ing_data[505]", "ing_data[506]", "ing_data[507]", "ing_data[508]", "ing_data[509]"]
reason = "bits 61:56 of every ingress lane are ignored (dispur-sgm interface, Ingress and spill lane)"

[[allow]]
what = "constant_output"
names = ["egr_data[56]", "egr_data[57]", "egr_data[58]", "egr_data[59]", "egr_data[120]", "egr_data[121]", "egr_data[122]", "egr_data[123]", "egr_data[184]", "egr_data[185]", "egr_data[186]", "egr_data[187]", "egr_data[248]", "egr_data[249]", "egr_data[250]", "egr_data[251]", "egr_data[312]", "egr_data[313]", "egr_data[314]", "egr_data[315]", "egr_data[376]", "egr_data[377]", "egr_data[378]", "egr_data[379]", "egr_data[440]", "egr_data[441]", "egr_data[442]", "egr_data[443]", "egr_data[504]", "egr_data[505]", "egr_data[506]", "egr_data[507]"]
reason = "bits 59:56 of every egress lane are 0 (dispur-sgm interface, Egress lane)"

[[allow]]
what = "constant_output"
names = ["spl_data[56]", "spl_data[57]", "spl_data[58]", "spl_data[59]", "spl_data[60]", "spl_data[61]"]
reason = "bits 61:56 of the spill lane are 0 (dispur-sgm interface, Ingress and spill lane)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain passes into a slice and out of it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset reaches only the two-stage reset synchronizer"

# The bump sources are generated from the power grid by scripts/power_sources.tcl
[[rebuilt]]
committed = "signoff/sgm_top_power.toml"
built = "build/sgm_top/power_sources.toml"
