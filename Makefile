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

include tools/synth.mk
include tools/equiv.mk
include tools/flow.mk
include tools/eco.mk
include tools/grade1250.mk
include tools/views.mk
include tools/ci.mk
include tools/checks.mk

.PHONY: help tables check-tables bench signoff release checks checks-selftest ci clean images \
	eco-src check-release-1.0 check-lef release-checks-selftest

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
	@echo "make check-lef     the ECO LEF against the 1.0 LEF, pin by pin"
	@echo "make check-release-1.0  the rebuilt 1.0 netlists and DEF against the release checksums"
	@echo "make signoff       both levels through layout and the sign-off command, then the project checks"
	@echo "make release       make signoff with the release bars, then the views, check-lef and check-release-1.0"
	@echo "make checks        the project checks on the final layout (CHECK_LAYOUT=3_place: the placed one)"
	@echo "make eco-checks    the project checks on the final ECO layout"
	@echo "make checks-selftest  each project check on a faulty copy of its input, where it must fail"
	@echo "make release-checks-selftest  check-lef and check-release-1.0 on faulty copies"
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
# then builds and checks the hand-off views of both levels
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8

# The ECO layout is built after the 1.0 one, on its routed database, and both
# levels are signed off one after the other, because each run takes about 15 GB
# at -j 8. A failed part does not stop the rest, and the target fails at the end.
# Without a fresh ECO layout its sign-off and checks are not run, so that an
# older layout is never judged in its place.
signoff: flow-finish
	@failed=""; \
	if $(MAKE) --no-print-directory eco-finish; then eco=1; else eco=0; failed="$$failed eco-finish"; fi; \
	signoff run signoff/mipgen.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/mipgen \
		|| failed="$$failed signoff/mipgen.toml"; \
	if [ $$eco = 1 ]; then \
		signoff run signoff/mipgen_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/mipgen_eco1 \
			|| failed="$$failed signoff/mipgen_eco1.toml"; \
	fi; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	if [ $$eco = 1 ]; then $(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: both levels passed"

release:
	@failed=""; \
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release || failed="$$failed signoff"; \
	for target in views views-check eco-views eco-views-check check-lef check-release-1.0; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: FAILED:$$failed"; exit 1; fi; \
	echo "release: both levels passed"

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

# release 1.0 as rebuilt here against the checksums of the release build
RELEASE_SUMS  := runs/release_1_0.sha256
RELEASE_FILES := build/synth/mipgen.v build/flow/results/asap7/mipgen/base/6_final.v \
	build/flow/results/asap7/mipgen/base/6_final.def

check-release-1.0:
	scripts/check_release.sh $(RELEASE_SUMS) . $(RELEASE_FILES)

# The ECO must keep the 1.0 abstract. The 1.0 LEF is rebuilt by make views and
# first held to its release checksum, then compared pin by pin.
RELEASE_LEF := build/views/mipgen.lef
ECO_LEF     := $(ECO_VIEWS_DIR)/mipgen.lef

check-lef:
	scripts/check_release.sh $(RELEASE_SUMS) . $(RELEASE_LEF)
	python3 scripts/compare_lef.py $(RELEASE_LEF) $(ECO_LEF)

# each check on a copy of its good input with one fault, where it must fail
# with the message given
RELEASE_SELFTEST_DIR := build/checks/release-selftest

release-checks-selftest:
	rm -rf $(RELEASE_SELFTEST_DIR)
	mkdir -p $(RELEASE_SELFTEST_DIR)/build/synth $(RELEASE_SELFTEST_DIR)/build/flow/results/asap7/mipgen/base
	python3 scripts/derive_faults.py netlist_flavor build/synth/mipgen.v $(RELEASE_SELFTEST_DIR)/build/synth/mipgen.v
	for file in $(filter-out build/synth/mipgen.v,$(RELEASE_FILES)); do \
		ln -s $(CURDIR)/$$file $(RELEASE_SELFTEST_DIR)/$$file; \
	done
	! scripts/check_release.sh $(RELEASE_SUMS) $(RELEASE_SELFTEST_DIR) $(RELEASE_FILES) > $(RELEASE_SELFTEST_DIR)/release.log 2>&1
	grep -E '^check_release: FAIL build/synth/mipgen.v ' $(RELEASE_SELFTEST_DIR)/release.log
	python3 scripts/derive_faults.py lef_pin $(RELEASE_LEF) $(RELEASE_SELFTEST_DIR)/mipgen.lef
	! python3 scripts/compare_lef.py $(RELEASE_LEF) $(RELEASE_SELFTEST_DIR)/mipgen.lef > $(RELEASE_SELFTEST_DIR)/lef.log 2>&1
	grep -E '^compare_lef: FAIL pin .* moved' $(RELEASE_SELFTEST_DIR)/lef.log
	@echo "release-checks-selftest: both checks failed on their faults, as they must"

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
