# Scan shift simulation of each level's final netlist, the top with its slices
.PHONY: scan-sim scan-sim-slice scan-sim-top

scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice: slice-final
	bash scripts/sim_scan_shift.sh slice $(SLICE_BUILD)/6_final.v

scan-sim-top: top-final slice-final
	bash scripts/sim_scan_shift.sh top $(TOP_BUILD)/6_final.v $(SLICE_BUILD)/6_final.v
