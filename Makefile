# dispur-sgm build and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

# stage fragments
-include flow/kit.mk
-include flow/slice.mk
-include flow/top_synth.mk
-include flow/top.mk
-include flow/scan.mk
-include flow/release.mk
-include flow/checks.mk
-include model/model.mk

.PHONY: help test ci signoff

help:
	@echo "make test      the CI suite (what .ci/run calls)"
	@echo "make kit       the ASAP7 platform copy without the withdrawn fakeram_256x128"
	@echo "make model     the Murphi models (outside CI)"
	@echo "make views     hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

test: ci

ci:
	bash scripts/ci.sh
