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

.PHONY: help tables check-tables bench signoff release checks checks-selftest ci clean images

help:
	@echo "make ci            what continuous integration runs (README, Test)"
	@echo "make synth         synthesis into build/synth"
	@echo "make flow-place    floorplan, scan and placement into build/flow"
	@echo "make flow-finish   clock tree, routing and GDS"
	@echo "make views         hand-off views of the routed block into build/views"
	@echo "make views-check   the views' timing models against flat timing"
	@echo "make signoff       the whole flow and the sign-off command, then the project checks"
	@echo "make release       make signoff with the release bars, then the views and their check"
	@echo "make checks        the project checks on the final layout (CHECK_LAYOUT=3_place: the placed one)"
	@echo "make checks-selftest  each project check on a faulty copy of its input, where it must fail"
	@echo "make tables        regenerate the sRGB tables from the reference model"
	@echo "make images        the pictures of the final and the placed layout in doc/images"

tables:
	tclsh scripts/gen_tables.tcl

check-tables:
	tclsh scripts/check_tables.tcl

# the testbench on the RTL, through the sign-off command's own bench check
bench:
	signoff run signoff/mipgen.toml --only lock,design,bench --out build/signoff-bench

# SIGNOFF_ARGS=--release applies the release bars; make release does that and
# then builds and checks the hand-off views of the same layout
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8

signoff: flow-finish
	signoff run signoff/mipgen.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/mipgen
	$(MAKE) checks

release:
	$(MAKE) signoff SIGNOFF_ARGS=--release
	$(MAKE) views views-check

ci:
	scripts/ci.sh

# pictures for the README and the specification, from the layout in build/flow:
# the final block with cells and memories (no routing), and the placed block
# with each unit in its own color
images: flow-finish flow-placed-def
	python3 scripts/final_image.py $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.def doc/images/mipgen_final.png 720
	python3 scripts/unit_image.py $(FLOW_RESULTS)/3_place.def doc/images/mipgen_units.png 1000

clean:
	rm -rf build/*
