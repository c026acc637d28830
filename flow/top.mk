# Engine top: slice abstract, then the project's own OpenROAD stages
TOP_BUILD := build/sgm_top
TOP_KIT := build/kit/asap7.sha256
TOP_PNR_SDC := constraints/sgm_top.sdc
TOP_COMMON := -i flow/top/load.tcl -i flow/top/settings.tcl -i $(TOP_PNR_SDC) -i $(TOP_KIT) \
  -i $(TOP_BUILD)/slice
TOP_RUN := bash scripts/openroad_stage.sh
STAGE ?= scripts/stage.sh

# The slice views that the top is built on. With TOP_SLICE_VIEWS = final they are the
# slice's hand-off views from its routed database. With early, an abstract is written
# from TOP_SLICE_ODB (for instance the placed slice), so that the top can start before
# the slice is routed, and TOP_SLICE_STAGE is the stage that makes that database.
TOP_SLICE_VIEWS ?= final
TOP_SLICE_ODB ?= build/sgm_slice/4_place.odb
TOP_SLICE_STAGE ?= slice-place
TOP_SYNTH_STAGE ?= top-synth

.PHONY: top-abstract top-floorplan top-pdn top-place top-timing

# Slice abstract: LEF, then one Liberty view a corner, each in its own session
top_abstract_view = $(STAGE) $(TOP_BUILD)/.abstract_$(1).stamp -i scripts/slice_abstract.tcl \
  -i $(TOP_SLICE_ODB) -i constraints/sgm_slice.sdc -i $(TOP_KIT) -o $(TOP_BUILD)/slice/$(2) -- \
  env VIEW=$(1) KIT=build/kit/asap7 SLICE_ODB=$(TOP_SLICE_ODB) SLICE_SDC=constraints/sgm_slice.sdc \
  CLOCK_PORT=clk OUT_DIR=$(TOP_BUILD)/slice \
  $(TOP_RUN) $(TOP_BUILD)/logs/1_abstract_$(1).log scripts/slice_abstract.tcl

ifeq ($(TOP_SLICE_VIEWS),final)
top-abstract: slice-views
	mkdir -p $(TOP_BUILD)/slice
	cp build/sgm_slice/sgm_slice.lef $(TOP_BUILD)/slice/sgm_slice.lef
	cp build/sgm_slice/sgm_slice_slow.lib $(TOP_BUILD)/slice/sgm_slice_SS.lib
	cp build/sgm_slice/sgm_slice_typical.lib $(TOP_BUILD)/slice/sgm_slice_TT.lib
	cp build/sgm_slice/sgm_slice_fast.lib $(TOP_BUILD)/slice/sgm_slice_FF.lib
else
top-abstract: $(TOP_SLICE_STAGE)
	$(call top_abstract_view,lef,sgm_slice.lef)
	$(call top_abstract_view,SS,sgm_slice_SS.lib)
	$(call top_abstract_view,TT,sgm_slice_TT.lib)
	$(call top_abstract_view,FF,sgm_slice_FF.lib)
endif

# Floorplan: outline, slices, rows, taps, channel blockages, scan flops
top-floorplan: top-abstract $(TOP_SYNTH_STAGE)
	$(STAGE) $(TOP_BUILD)/.floorplan.stamp -i flow/top/floorplan.tcl -i scripts/scan_swap.tcl \
	  $(TOP_COMMON) -i build/sgm_top_synth/1_synth.v -o $(TOP_BUILD)/2_floorplan.odb -- \
	  $(TOP_RUN) $(TOP_BUILD)/logs/2_floorplan.log flow/top/floorplan.tcl

# Power grid and the bump sources for the drop analysis
top-pdn: top-floorplan
	$(STAGE) $(TOP_BUILD)/.pdn.stamp -i flow/top/pdn.tcl -i scripts/power_sources.tcl $(TOP_COMMON) \
	  -i $(TOP_BUILD)/2_floorplan.odb -o $(TOP_BUILD)/3_pdn.odb -o $(TOP_BUILD)/power_sources.toml -- \
	  $(TOP_RUN) $(TOP_BUILD)/logs/3_pdn.log flow/top/pdn.tcl

# Pins, placement and its timing
top-place: top-pdn
	$(STAGE) $(TOP_BUILD)/.place.stamp -i flow/top/place.tcl -i scripts/top_scan_stitch.tcl $(TOP_COMMON) \
	  -i build/sgm_slice/scan_chains.txt -i $(TOP_BUILD)/3_pdn.odb -o $(TOP_BUILD)/4_place.odb \
	  -o $(TOP_BUILD)/scan_chains.txt -- \
	  env TOP_THREADS=6 $(TOP_RUN) $(TOP_BUILD)/logs/4_place.log flow/top/place.tcl

# Placed timing in the sign-off modes
top-timing: top-place
	$(STAGE) $(TOP_BUILD)/.timing.stamp -i flow/top/report_timing.tcl $(TOP_COMMON) \
	  -i $(TOP_BUILD)/4_place.odb -o $(TOP_BUILD)/logs/4_place_timing_func.log \
	  -o $(TOP_BUILD)/logs/4_place_timing_shift.log -- bash -c \
	  'for mode in func shift; do REPORT_MODE=$$mode $(TOP_RUN) $(TOP_BUILD)/logs/4_place_timing_$$mode.log flow/top/report_timing.tcl; done'

# The slice layout that the top's GDS takes in
TOP_SLICE_GDS ?= build/sgm_slice/6_final.gds

.PHONY: top-cts top-grt top-route top-eco top-final

# Clock tree, with setup and hold repair against it. The scan chains are taken in the
# order of the tree's leaves, and the chain list is written again.
top-cts: top-place
	$(STAGE) $(TOP_BUILD)/.cts.stamp -i flow/top/cts.tcl -i flow/top/hold.tcl -i scripts/top_scan_reorder.tcl \
	  -i flow/slice/stage_report.tcl $(TOP_COMMON) -i $(TOP_BUILD)/4_place.odb -o $(TOP_BUILD)/5_cts.odb \
	  -o $(TOP_BUILD)/scan_chains.txt -- \
	  env TOP_THREADS=6 $(TOP_RUN) $(TOP_BUILD)/logs/5_cts.log flow/top/cts.tcl

# Global route, repair on its wires, antennas
top-grt: top-cts
	$(STAGE) $(TOP_BUILD)/.grt.stamp -i flow/top/route.tcl -i flow/top/hold.tcl -i flow/slice/stage_report.tcl $(TOP_COMMON) \
	  -i $(TOP_BUILD)/5_cts.odb -o $(TOP_BUILD)/5_1_grt.odb -- \
	  env TOP_THREADS=14 $(TOP_RUN) $(TOP_BUILD)/logs/5_1_grt.log flow/top/route.tcl

# Detailed route from the global route's database, in a stage of its own
top-route: top-grt
	$(STAGE) $(TOP_BUILD)/.route.stamp -i flow/top/droute.tcl -i flow/slice/stage_report.tcl $(TOP_COMMON) \
	  -i $(TOP_BUILD)/5_1_grt.odb -o $(TOP_BUILD)/5_2_route.odb -- \
	  env TOP_THREADS=14 $(TOP_RUN) $(TOP_BUILD)/logs/5_2_route.log flow/top/droute.tcl

# ECO on the routed database: threshold-voltage swaps alone, on the routes' extraction
top-eco: top-route
	$(STAGE) $(TOP_BUILD)/.eco.stamp -i flow/top/eco.tcl -i flow/top/eco_apply.tcl -i flow/slice/stage_report.tcl $(TOP_COMMON) \
	  -i $(TOP_BUILD)/5_2_route.odb -o $(TOP_BUILD)/5_3_eco.odb -- \
	  env TOP_THREADS=8 $(TOP_RUN) $(TOP_BUILD)/logs/5_3_eco.log flow/top/eco.tcl

# Fill, final database and GDS with the slices' layout
top-final: top-eco
	$(STAGE) $(TOP_BUILD)/.final.stamp -i flow/top/finish.tcl -i flow/slice/stage_report.tcl $(TOP_COMMON) \
	  -i $(TOP_BUILD)/5_3_eco.odb -i $(TOP_SLICE_GDS) -o $(TOP_BUILD)/6_final.odb \
	  -o $(TOP_BUILD)/6_final.gds -o $(TOP_BUILD)/6_final.v -- \
	  env TOP_SLICE_GDS=$(TOP_SLICE_GDS) $(TOP_RUN) $(TOP_BUILD)/logs/6_final.log flow/top/finish.tcl
