# continuous integration steps that call the tools directly; scripts/ci.steps
# orders them and pins the threads of each

CI_DIR := build/ci
CI_JOBS ?= 4
L8_PLACED_DEF := $(L8_FLOW_RESULTS)/3_place.def
L8_PLACED_V := $(L8_FLOW_RESULTS)/3_place.v

.PHONY: ci-design ci-early ci-eco-design ci-eco-early ci-grade-design ci-grade-early ci-l8-function ci-l8-placed \
	ci-l8-placed-checks ci-l8-floorplan ci-l8-early ci-l8-equiv ci-l8-selftest

# Release 1.0, ECO 1 and the speed grade: the lock and the design check. Their
# sources are all locked, so the lock check proves them unchanged, and make
# signoff runs their testbench, coverage and mutants in full.
ci-design:
	signoff run signoff/mipgen.toml --only lock,design -j $(CI_JOBS) --out $(CI_DIR)/design

# constraints in every mode and corner on the synthesized netlist, which has no
# taps to judge
ci-early: synth
	signoff run signoff/mipgen.toml --early $(SYNTH_DIR)/mipgen.v -j $(CI_JOBS) --out $(CI_DIR)/early

ci-eco-design: eco-src
	signoff run signoff/mipgen_eco1.toml --only lock,design -j $(CI_JOBS) --out $(CI_DIR)/eco1-design

ci-eco-early: eco-synth
	signoff run signoff/mipgen_eco1.toml --early $(ECO_SYNTH_DIR)/mipgen.v -j $(CI_JOBS) --out $(CI_DIR)/eco1-early

ci-grade-design: grade-src
	signoff run signoff/mipgen_1250.toml --only lock,design -j $(CI_JOBS) --out $(CI_DIR)/grade1250-design

ci-grade-early: grade-synth
	signoff run signoff/mipgen_1250.toml --early $(GRADE_SYNTH_DIR)/mipgen.v -j $(CI_JOBS) --out $(CI_DIR)/grade1250-early

# the eight-lane level, the level under work, on its patched sources
ci-l8-function: l8-src
	signoff run signoff/mipgen_l8.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/l8-function

# its placed layout as DEF and its netlist with scan stitched, for the checks
# below. They are files with a rule of their own, written once, because those
# checks run side by side.
ci-l8-placed: l8-place
	$(MAKE) --no-print-directory $(L8_PLACED_DEF)

$(L8_PLACED_DEF) $(L8_PLACED_V) &: $(L8_FLOW_RESULTS)/3_place.odb
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $< $(L8_PLACED_DEF) $(L8_PLACED_V) \
		> $(L8_FLOW_WORK)/write_placed.tcl
	$(FLOW_PNR) -exit $(L8_FLOW_WORK)/write_placed.tcl > $(L8_FLOW_WORK)/write_placed.log 2>&1 \
		|| { rm -f $(L8_PLACED_DEF) $(L8_PLACED_V); tail -n 20 $(L8_FLOW_WORK)/write_placed.log; exit 1; }

ci-l8-placed-checks: $(L8_PLACED_DEF)
	CHECK_DEF=$(L8_PLACED_DEF) $(FLOW_OPENROAD) -exit -no_init scripts/check_placed.tcl

# outline, utilization, macros, pins, layers and scan chains
ci-l8-floorplan: $(L8_PLACED_DEF)
	$(MAKE) --no-print-directory l8-check-floorplan L8_FLOORPLAN_DEF=$(L8_PLACED_DEF)

# constraints and taps in every mode and corner, on the placed layout
ci-l8-early: $(L8_PLACED_DEF)
	signoff run signoff/mipgen_l8.toml --early $(L8_PLACED_DEF) -j $(CI_JOBS) --out $(CI_DIR)/l8-early

ci-l8-equiv: $(L8_PLACED_DEF)
	$(MAKE) --no-print-directory l8-equiv L8_EQ_LAYOUT=3_place

# the project checks' self-test on the placed layout, with parasitics estimated
# from placement; scripts/ci.steps runs its cases in four parts side by side
# (SELFTEST_CASES), each in a folder of its own
L8_SELFTEST_DIR ?= $(CI_DIR)/l8-selftest
ci-l8-selftest: $(L8_PLACED_DEF)
	$(MAKE) --no-print-directory checks-selftest CHECK_LAYOUT=3_place CHECK_DEF=$(L8_PLACED_DEF) \
		CHECK_NETLIST=$(L8_PLACED_V) CHECK_SYNTH=$(L8_SYNTH_DIR)/mipgen.v CHECK_SPEF= \
		CHECK_TB=$(L8_SRC)/tb CHECK_MODEL=$(L8_SRC)/model CHECK_DIE_AREA_MAX=$(L8_DIE_AREA_MAX) \
		SELFTEST_DIR=$(L8_SELFTEST_DIR)
