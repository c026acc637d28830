# Project checks beside the sign-off command, and a failing input for each
CHECKS_BUILD ?= build/checks
STAGE ?= scripts/stage.sh

TOP_FINAL_NETLIST ?= build/sgm_top/6_final.v
TOP_FINAL_SPEF ?= build/sgm_top/6_final.spef
SLICE_FINAL_NETLIST ?= build/sgm_slice/6_final.v
SLICE_FINAL_SPEF ?= build/sgm_slice/6_final.spef
TOP_SYNTH_NETLIST ?= build/sgm_top_synth/1_synth.v
SLICE_SYNTH_NETLIST ?= build/sgm_slice/1_synth.v
CHECK_NETLISTS ?= $(SLICE_SYNTH_NETLIST) $(SLICE_FINAL_NETLIST) $(TOP_SYNTH_NETLIST) $(TOP_FINAL_NETLIST)
TOP_CHECK_DB ?= build/sgm_top/4_place.odb
DRIVERS_BEFORE ?= build/sgm_top/4_place.odb
DRIVERS_AFTER ?= build/sgm_top/6_final.odb
TOP_IR_REPORT ?= build/signoff/sgm_top/report.json
SLICE_IR_REPORT ?= build/signoff/sgm_slice/report.json

FLAT_SESSIONS ?= func:SS func:FF shift:SS shift:FF func:TT
FLAT_ENV := FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_TOP_SPEF=$(TOP_FINAL_SPEF) \
  FLAT_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) FLAT_SLICE_SPEF=$(SLICE_FINAL_SPEF) FLAT_SESSIONS="$(FLAT_SESSIONS)"
FLAT_SESSION_RESULTS := $(foreach session,$(FLAT_SESSIONS),-o $(CHECKS_BUILD)/flat/$(subst :,/,$(session))/result.txt)

# A negative test passes when its check fails and names the fault that was planted
expect_failure = out=$$($(2) 2>&1); status=$$?; echo "$$out" | sed 's/^/  /'; \
  if [ $$status -ne 0 ] && echo "$$out" | grep -Eq '$(3)'; then \
    echo "PASS negative $(1): the check failed on the planted fault"; \
  else \
    echo "FAIL negative $(1): the check did not fail on the planted fault"; exit 1; \
  fi

.PHONY: checks checks-negative check-flat-timing check-clock-tree check-slvt check-withdrawn
.PHONY: check-ir-sum check-top-floorplan check-logical-drivers sim-fourstate sim-fourstate-synth sim-fourstate-final
.PHONY: check-flat-timing-negative check-clock-tree-negative check-slvt-negative check-withdrawn-negative
.PHONY: check-ir-sum-negative check-top-floorplan-negative check-logical-drivers-negative sim-fourstate-negative flat-negative-sessions

checks: check-flat-timing check-clock-tree check-slvt check-withdrawn check-ir-sum check-top-floorplan check-logical-drivers \
  sim-fourstate sim-fourstate-synth sim-fourstate-final

checks-negative: check-flat-timing-negative check-clock-tree-negative check-slvt-negative \
  check-withdrawn-negative check-ir-sum-negative check-top-floorplan-negative check-logical-drivers-negative sim-fourstate-negative

# Flat timing sessions: each mode and corner over the top and all slices
#
# The sessions are rerun only when an input changes. When they fail, no result is
# left from an earlier run, and the verdicts below then fail.
$(CHECKS_BUILD)/flat/.sessions.stamp: FORCE
	$(STAGE) $@ -i scripts/check_flat_timing_session.tcl -i scripts/check_flat_timing.sh -i constraints/sgm_top.sdc \
	  -i $(TOP_FINAL_NETLIST) -i $(TOP_FINAL_SPEF) -i $(SLICE_FINAL_NETLIST) -i $(SLICE_FINAL_SPEF) \
	  -i build/kit/asap7.sha256 $(FLAT_SESSION_RESULTS) -- \
	  env $(FLAT_ENV) bash scripts/check_flat_timing.sh run $(CHECKS_BUILD)/flat || \
	  rm -f $(CHECKS_BUILD)/flat/*/*/result.txt

# Setup and hold at SS and FF in both modes
check-flat-timing: $(CHECKS_BUILD)/flat/.sessions.stamp
	env $(FLAT_ENV) bash scripts/check_flat_timing.sh slack $(CHECKS_BUILD)/flat

# Insertion delay and skew of clk, the specification's limits at SS
check-clock-tree: $(CHECKS_BUILD)/flat/.sessions.stamp
	env $(FLAT_ENV) bash scripts/check_flat_timing.sh clock $(CHECKS_BUILD)/flat

# SLVT share of every netlist of both levels
check-slvt:
	tclsh scripts/check_slvt.tcl $(CHECK_NETLISTS)

# No netlist of either level names the withdrawn macro
check-withdrawn:
	bash scripts/check_withdrawn.sh $(CHECK_NETLISTS)

# Static IR drop of both levels against the specification's 3%
check-ir-sum:
	python3 scripts/check_ir_sum.py $(TOP_IR_REPORT) $(SLICE_IR_REPORT)

# Placed top against the floorplan and scan targets
check-top-floorplan:
	CHECK_DB=$(TOP_CHECK_DB) CHECK_NETLIST=$(TOP_SYNTH_NETLIST) \
	  openroad -no_init -no_splash -exit -threads 2 scripts/check_top_floorplan.tcl

# Every cell input of the top keeps its logical drivers from placement to a later stage
check-logical-drivers:
	bash scripts/check_logical_drivers.sh $(DRIVERS_BEFORE) $(DRIVERS_AFTER) $(CHECKS_BUILD)/drivers

# Four-state simulation after a reset of minimum length: RTL, then the synthesized and
# the final netlists of both levels
sim-fourstate:
	bash scripts/sim_fourstate.sh $(CHECKS_BUILD)/fourstate/rtl rtl

sim-fourstate-synth:
	bash scripts/sim_fourstate.sh $(CHECKS_BUILD)/fourstate/synth netlist $(TOP_SYNTH_NETLIST) $(SLICE_SYNTH_NETLIST)

sim-fourstate-final:
	bash scripts/sim_fourstate.sh $(CHECKS_BUILD)/fourstate/final netlist $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST)

# Negative tests
#
# Flat timing and the clock: one slice alone, with its wire capacitance forty times over
flat-negative-sessions:
	mkdir -p $(CHECKS_BUILD)/negative
	sed 's/^\*C_UNIT 1 /*C_UNIT 40 /' $(SLICE_FINAL_SPEF) > $(CHECKS_BUILD)/negative/heavy.spef
	grep -q '^\*C_UNIT 40 ' $(CHECKS_BUILD)/negative/heavy.spef
	-env FLAT_TOP=sgm_slice FLAT_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
	  FLAT_SLICE_SPEF=$(CHECKS_BUILD)/negative/heavy.spef FLAT_SESSIONS=func:SS \
	  bash scripts/check_flat_timing.sh run $(CHECKS_BUILD)/negative/flat

check-flat-timing-negative: flat-negative-sessions
	@$(call expect_failure,flat timing,env FLAT_SESSIONS=func:SS bash scripts/check_flat_timing.sh slack \
	  $(CHECKS_BUILD)/negative/flat,^FAIL flat timing func SS: setup WNS -)

check-clock-tree-negative: flat-negative-sessions
	@$(call expect_failure,clock tree,env FLAT_SESSIONS=func:SS bash scripts/check_flat_timing.sh clock \
	  $(CHECKS_BUILD)/negative/flat,^FAIL clock clk func SS: insertion)

# Every cell of the slice's netlist turned SLVT
check-slvt-negative:
	mkdir -p $(CHECKS_BUILD)/negative
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(SLICE_SYNTH_NETLIST) > $(CHECKS_BUILD)/negative/all_slvt.v
	@$(call expect_failure,SLVT,tclsh scripts/check_slvt.tcl $(CHECKS_BUILD)/negative/all_slvt.v,^FAIL slvt .*over the limit)

# One slab bank of the slice's netlist on the withdrawn macro
check-withdrawn-negative:
	mkdir -p $(CHECKS_BUILD)/negative
	sed '0,/^ *fakeram_256x64 /s//  fakeram_256x128 /' $(SLICE_SYNTH_NETLIST) > $(CHECKS_BUILD)/negative/withdrawn.v
	@$(call expect_failure,withdrawn shape,bash scripts/check_withdrawn.sh $(CHECKS_BUILD)/negative/withdrawn.v,^FAIL .*name fakeram_256x128)

# The top's drop a tenth of a point over its share, the slice's at its own
ir_report = printf '%s\n' '{"name": "$(1)", "not_run": [], "checks": {"ir": {"status": "pass", "items": [\
  {"name": "drop/VDD", "status": "pass", "text": "$(2) % (at most $(2)), 1 mV at u_cell (1, 1)"},\
  {"name": "drop/VSS", "status": "pass", "text": "0.5 % (at most $(2)), 1 mV at u_cell (1, 1)"}],\
  "figures": {"ir_drop_pct": {"value": $(2)}}}}}' > $(3)

check-ir-sum-negative:
	mkdir -p $(CHECKS_BUILD)/negative
	$(call ir_report,sgm_top,2.1,$(CHECKS_BUILD)/negative/top_report.json)
	$(call ir_report,sgm_slice,1.0,$(CHECKS_BUILD)/negative/slice_report.json)
	@$(call expect_failure,IR drop sum,python3 scripts/check_ir_sum.py $(CHECKS_BUILD)/negative/top_report.json \
	  $(CHECKS_BUILD)/negative/slice_report.json,^FAIL ir sum VDD)

# A slice turned MX and an AHB pin moved to the south edge
check-top-floorplan-negative:
	mkdir -p $(CHECKS_BUILD)/negative
	CHECK_DB=$(TOP_CHECK_DB) FAULT_DB=$(CHECKS_BUILD)/negative/top_faults.odb \
	  openroad -no_init -no_splash -exit -threads 2 scripts/check_top_floorplan_faults.tcl
	@$(call expect_failure,top floorplan,env CHECK_DB=$(CHECKS_BUILD)/negative/top_faults.odb \
	  CHECK_NETLIST=$(TOP_SYNTH_NETLIST) openroad -no_init -no_splash -exit -threads 2 \
	  scripts/check_top_floorplan.tcl,u_slice_5 is MX.*R0)
	@$(call expect_failure,top floorplan pins,env CHECK_DB=$(CHECKS_BUILD)/negative/top_faults.odb \
	  CHECK_NETLIST=$(TOP_SYNTH_NETLIST) openroad -no_init -no_splash -exit -threads 2 \
	  scripts/check_top_floorplan.tcl,ahb_hsel is on the bottom edge)

# Slice 4's port_msg0[51] fed from bit 50
check-logical-drivers-negative:
	mkdir -p $(CHECKS_BUILD)/negative
	CHECK_DB=$(DRIVERS_BEFORE) FAULT_DB=$(CHECKS_BUILD)/negative/drivers_fault.odb \
	  openroad -no_init -no_splash -exit -threads 1 scripts/logical_drivers_fault.tcl
	@$(call expect_failure,logical drivers,bash scripts/check_logical_drivers.sh $(DRIVERS_BEFORE) \
	  $(CHECKS_BUILD)/negative/drivers_fault.odb $(CHECKS_BUILD)/negative/drivers,changed: u_slice_4:)

# The same simulation with no reset at all
sim-fourstate-negative:
	@$(call expect_failure,four-state,bash scripts/sim_fourstate.sh $(CHECKS_BUILD)/negative/fourstate rtl +no_reset,^FAIL fourstate rtl: [0-9]+ unknown)

.PHONY: FORCE
FORCE:
