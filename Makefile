# mipgen, from RTL to the hand-off views and sign-off
# Stages restart from the database they saved. A stage is redone when the
# content of its inputs changes: build/stamps holds their digests.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/synth.mk
include tools/equiv.mk
include tools/flow.mk
include tools/views.mk
include tools/ci.mk
include tools/checks.mk

.PHONY: help tables check-tables bench signoff signoff-fast checks checks-selftest ci clean

help:
	@echo "make ci            what continuous integration runs (README, Test)"
	@echo "make synth         synthesis into build/synth"
	@echo "make flow-place    floorplan, scan and placement into build/flow"
	@echo "make flow-finish   clock tree, routing and GDS"
	@echo "make views         hand-off views of the routed block into build/views"
	@echo "make views-check   the views' timing models against flat timing"
	@echo "make signoff       the whole flow and the sign-off command, then the project checks"
	@echo "make checks        the project checks on the final layout (CHECK_LAYOUT=3_place: the placed one)"
	@echo "make checks-selftest  each project check on a faulty copy of its input, where it must fail"
	@echo "make tables        regenerate the sRGB tables from the reference model"

tables:
	tclsh scripts/gen_tables.tcl

check-tables:
	tclsh scripts/check_tables.tcl

# the testbench on the RTL, through the sign-off command's own bench check
bench:
	signoff run signoff/mipgen.toml --only lock,design,bench --out build/signoff-bench

signoff: flow-finish
	signoff run signoff/mipgen.toml --out build/signoff/mipgen
	$(MAKE) checks

ci:
	scripts/ci.sh

clean:
	rm -rf build/*
