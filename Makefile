# mipgen, from RTL to the hand-off views and sign-off
# Stages restart from the database they saved. A stage is redone when the
# content of its inputs changes: build/stamps holds their digests.

SHELL := /bin/bash
.DEFAULT_GOAL := help

# ECO 1 is a functional change on the routed 1.0 database. Its RTL, model and
# testbench are the released ones with the patches of eco/, copied under
# build/eco1/src, which its design description names.
ECO_DIR      := build/eco1
ECO_SRC      := $(ECO_DIR)/src
ECO_SRC_DONE := $(ECO_SRC)/patches.txt
ECO_DESIGN   := eco/mipgen_eco1.json

# the reset mend of the crossings, applied by the levels that are delivered
CROSSING_PATCHES := crossing/rtl.patch $(wildcard crossing/tb.patch)

include tools/synth.mk
include tools/grade1250.mk
include tools/l8.mk
include tools/b0.mk
include tools/b1.mk
include tools/crossing_bench.mk
include b0/verify.mk
include b1/verify.mk
include b1/markers.mk
include tools/equiv.mk
include tools/flow.mk
include tools/eco.mk
include tools/views.mk
include b0/images.mk
include tools/b0_eco2.mk
include tools/ci.mk
include tools/checks.mk
include b0/checks.mk
include tools/b0_checks.mk
include release_checks.mk

.PHONY: help tables check-tables bench signoff release checks checks-selftest ci clean images \
	eco-src grade-images l8-images

help:
	@echo "make ci            what continuous integration runs (README, Test)"
	@echo "make synth         synthesis into build/synth"
	@echo "make eco-src       the patched sources of ECO 1 in build/eco1/src"
	@echo "make eco-synth     synthesis of the patched RTL into build/eco1/synth"
	@echo "make eco-equiv     the ECO netlist against the patched RTL (ECO_EQ_LAYOUT=6_final: the final one)"
	@echo "make flow-place    floorplan, scan and placement into build/flow"
	@echo "make flow-finish   clock tree, routing and GDS"
	@echo "make views         hand-off views of the routed block into build/views"
	@echo "make views-check   the views' timing models against flat timing"
	@echo "make eco-views     hand-off views of the ECO layout and its RTL into build/eco1/views"
	@echo "make eco-views-check  the ECO views' timing models against flat timing"
	@echo "make grade-src     the patched sources of the 1,250 MHz speed grade in build/grade1250/src"
	@echo "make grade-synth   synthesis of the speed grade at 800 ps into build/grade1250/synth"
	@echo "make grade-equiv   the speed grade's netlist against its RTL (GRADE_EQ_LAYOUT=3_place: the placed one)"
	@echo "make grade-place   floorplan, scan and placement of the speed grade into build/grade1250/flow"
	@echo "make grade-finish  its clock tree, routing and GDS"
	@echo "make grade-views   hand-off views of the speed grade and its RTL into build/grade1250/views"
	@echo "make grade-views-check  the speed grade's views against flat timing"
	@echo "make grade-checks  the project checks on the final layout of the speed grade"
	@echo "make check-lef     the ECO LEF against the 1.0 LEF, pin by pin"
	@echo "make check-lef-1250  the speed grade's LEF against the 1.0 outline, pins and open M7 tracks"
	@echo "make check-release-1.0  the rebuilt 1.0 netlists and DEF against the release checksums"
	@echo "make check-release-1.1  the rebuilt ECO netlists and DEF against the release 1.1 checksums"
	@echo "make check-release-1.3  the rebuilt mipgen_l8 netlists and DEF against the release 1.3 checksums"
	@echo "make check-release-1.4  the rebuilt mipgen_l8_b0 netlists and DEF against the release 1.4 checksums"
	@echo "make signoff       the six levels through layout, sign-off and the project checks, and the rebuild checks"
	@echo "make release       make signoff with the release bars, then the views of the six levels and the LEF checks"
	@echo "make checks        the project checks on the final layout (CHECK_LAYOUT=3_place: the placed one)"
	@echo "make eco-checks    the project checks on the final ECO layout"
	@echo "make checks-selftest  each project check on a faulty copy of its input, where it must fail"
	@echo "make release-checks-selftest  the rebuild and LEF checks on faulty copies"
	@echo "make tables        regenerate the sRGB tables from the reference model"
	@echo "make images        the pictures of the final and the placed layout in doc/images"
	@echo "make grade-images  the same pictures of the speed grade"
	@echo "make l8-src        the patched sources of the eight-lane level in build/l8/src"
	@echo "make l8-synth      its synthesis into build/l8/synth"
	@echo "make l8-place      floorplan, scan and placement of the eight-lane level into build/l8/flow"
	@echo "make l8-finish     its clock tree, routing and GDS"
	@echo "make l8-equiv      its netlist against its RTL (L8_EQ_LAYOUT=3_place: the placed one)"
	@echo "make l8-checks     the project checks on its final layout"
	@echo "make l8-check-floorplan  its floorplan check on the placed layout"
	@echo "make l8-bench-long-tail  its bench on a copy with a longer tail, where it must fail"
	@echo "make l8-views      its hand-off views in build/l8/views; make l8-views-check: them against flat timing"
	@echo "make l8-images     the pictures of the eight-lane level"
	@echo "make b1-src        the patched sources of stepping B1 in build/b1/src; make b1-synth: their synthesis"
	@echo "make b1-place      B1's floorplan, scan, spares and placement, with B0's flow, in build/b1/flow"
	@echo "make b1-finish     its clock tree, routing and GDS"
	@echo "make b1-checks     the project checks on B1's layout, with the spare, revision-tie and arrival checks"
	@echo "make b1-views      B1's hand-off views in build/b1/views; make b1-views-check: them against flat timing"
	@echo "make crossing-powerup  the reset cases of B1 and the speed grade from all ones, with the reset gating"
	@echo "make crossing-powerup-unmended  the same without the gating, where they must fail"
	@echo "make crossing-bench-unmended  the APB reset case in the sign-off bench without the gating, where it must fail"
	@echo "make crossing-survivor-ack  the stale-acknowledge case; make crossing-survivor-ack-mutant: on the mutant, where it must fail"
	@echo "make b0-markers    openroad's and the router's rule check over B0's whole die"

tables:
	tclsh scripts/gen_tables.tcl

check-tables:
	tclsh scripts/check_tables.tcl

# the testbench on the RTL, through the sign-off command's own bench check
bench:
	signoff run signoff/mipgen.toml --only lock,design,bench -j 4 --out build/signoff-bench

# SIGNOFF_ARGS=--release applies the release bars; make release does that and
# then builds and checks the hand-off views of the four levels. Both run the
# steps of their table side by side, each in its own log under build/steps.
SIGNOFF_ARGS ?=
STEPS_THREADS ?= 15
STEPS_MEMORY ?= 44
run_steps = SIGNOFF_ARGS="$(2)" python3 scripts/run_steps.py scripts/$(1).steps build/steps/$(1) \
	--label $(1) --threads $(STEPS_THREADS) --memory $(STEPS_MEMORY)

signoff:
	@$(call run_steps,signoff,$(SIGNOFF_ARGS)) || { echo "signoff: FAILED"; exit 1; }
	@echo "signoff: all six levels passed"

release:
	@$(call run_steps,release,--release) || { echo "release: FAILED"; exit 1; }
	@echo "release: all six levels passed"

# patched sources, redone when the content of the released sources, the
# patches or the script changes
ECO_SRC_INPUTS = $(sort $(shell find rtl model tb -type f)) $(wildcard eco/*.patch) scripts/eco_src.sh

build/stamps/eco1-src.stamp: FORCE
	@scripts/stamp.sh $@ $(ECO_SRC_INPUTS)

$(ECO_SRC_DONE): build/stamps/eco1-src.stamp
	scripts/eco_src.sh $(ECO_SRC) || { rm -rf $(ECO_SRC); exit 1; }
	printf '%s\n' $(wildcard eco/*.patch) > $@

eco-src: $(ECO_SRC_DONE)
	@echo "eco-src: $(ECO_SRC) from rtl/, model/, tb/ and $$(paste -s -d ' ' $(ECO_SRC_DONE))"

ci:
	scripts/ci.sh

# pictures for the README and the specification, from the layout in build/flow:
# the final block with cells and memories (no routing), and the placed block
# with each unit in its own color
images: flow-finish flow-placed-def
	python3 scripts/final_image.py $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.def doc/images/mipgen_final.png 720
	python3 scripts/unit_image.py $(FLOW_RESULTS)/3_place.def doc/images/mipgen_units.png 1000

# the same two pictures of the speed grade
grade-images: grade-finish grade-placed-def
	python3 scripts/final_image.py $(GRADE_FLOW_RESULTS)/6_final.gds $(GRADE_FLOW_RESULTS)/6_final.def doc/images/mipgen_1250_final.png 720
	python3 scripts/unit_image.py $(GRADE_FLOW_RESULTS)/3_place.def doc/images/mipgen_1250_units.png 1000

# the same two pictures of the eight-lane level
l8-images: l8-finish l8-placed-def
	python3 scripts/final_image.py $(L8_FLOW_RESULTS)/6_final.gds $(L8_FLOW_RESULTS)/6_final.def doc/images/mipgen_l8_final.png 720
	python3 scripts/unit_image.py $(L8_FLOW_RESULTS)/3_place.def doc/images/mipgen_l8_units.png 1000

clean:
	rm -rf build/*
