# continuous integration steps that call the tools directly; scripts/ci.steps
# orders them and pins the threads of each

CI_DIR := build/ci
CI_JOBS ?= 4
GRADE_PLACED_DEF := $(GRADE_FLOW_RESULTS)/3_place.def
GRADE_PLACED_V := $(GRADE_FLOW_RESULTS)/3_place.v
CI_REFERENCE_DEF := $(FLOW_RESULTS)/2_floorplan.def

.PHONY: ci-design ci-early ci-eco-design ci-eco-early ci-grade-function ci-grade-placed ci-grade-placed-checks \
	ci-grade-reference ci-grade-floorplan ci-grade-early ci-grade-equiv ci-grade-selftest ci-grade-checks-selftest

# Release 1.0 and ECO 1: the lock and the design check. Their sources are all
# locked, so the lock check proves them unchanged, and make signoff runs their
# testbench, coverage and mutants in full.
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

# speed grade on its patched sources
ci-grade-function: grade-src
	signoff run signoff/mipgen_1250.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/grade1250-function

# its placed layout as DEF and its netlist with scan stitched, for the checks
# below. They are files with rules of their own, written once, because those
# checks run side by side.
ci-grade-placed: grade-place
	$(MAKE) --no-print-directory $(GRADE_PLACED_DEF)

$(GRADE_PLACED_DEF) $(GRADE_PLACED_V) &: $(GRADE_FLOW_RESULTS)/3_place.odb
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $< $(GRADE_PLACED_DEF) $(GRADE_PLACED_V) \
		> $(GRADE_FLOW_WORK)/write_placed.tcl
	$(FLOW_PNR) -exit $(GRADE_FLOW_WORK)/write_placed.tcl > $(GRADE_FLOW_WORK)/write_placed.log 2>&1 \
		|| { rm -f $(GRADE_PLACED_DEF) $(GRADE_PLACED_V); tail -n 20 $(GRADE_FLOW_WORK)/write_placed.log; exit 1; }

ci-grade-placed-checks: $(GRADE_PLACED_DEF)
	CHECK_DEF=$(GRADE_PLACED_DEF) $(FLOW_OPENROAD) -exit -no_init scripts/check_placed.tcl

# The level's outline, rows, macros and pins are held to release 1.0's. CI
# builds only 1.0's floorplan, whose die, rows, macro places and pin shapes are
# those of its final DEF.
ci-grade-reference: flow-floorplan
	$(MAKE) --no-print-directory $(CI_REFERENCE_DEF)

$(CI_REFERENCE_DEF): $(FLOW_RESULTS)/2_floorplan.odb
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(FLOW_WORK)/write_floorplan.tcl
	$(FLOW_PNR) -exit $(FLOW_WORK)/write_floorplan.tcl > $(FLOW_WORK)/write_floorplan.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(FLOW_WORK)/write_floorplan.log; exit 1; }

ci-grade-floorplan: $(GRADE_PLACED_DEF) $(CI_REFERENCE_DEF)
	$(MAKE) --no-print-directory grade-check-floorplan GRADE_REFERENCE_DEF=$(CI_REFERENCE_DEF) \
		GRADE_FLOORPLAN_DEF=$(GRADE_PLACED_DEF) GRADE_FLOORPLAN_PREREQUISITE=

# constraints and taps in every mode and corner, on the placed layout
ci-grade-early: $(GRADE_PLACED_DEF)
	signoff run signoff/mipgen_1250.toml --early $(GRADE_PLACED_DEF) -j $(CI_JOBS) --out $(CI_DIR)/grade1250-early

ci-grade-equiv: $(GRADE_PLACED_DEF)
	$(MAKE) --no-print-directory grade-equiv GRADE_EQ_LAYOUT=3_place

# the project checks' self-test on the placed layout, with parasitics estimated
# from placement. The loop cases shorten release 1.0's clock of 889 ps, so
# they keep its constraints.
ci-grade-selftest: $(GRADE_PLACED_DEF)
	$(MAKE) --no-print-directory checks-selftest CHECK_LAYOUT=3_place CHECK_DEF=$(GRADE_PLACED_DEF) \
		CHECK_NETLIST=$(GRADE_PLACED_V) CHECK_SYNTH=$(GRADE_SYNTH_DIR)/mipgen.v CHECK_SPEF= \
		CHECK_TB=$(GRADE_SRC)/tb CHECK_MODEL=$(GRADE_SRC)/model SELFTEST_DIR=$(CI_DIR)/grade1250-selftest

# The level's own rules on faulty copies of its placed layout. With no clock
# tree there, the mean arrival case fails at any limit.
ci-grade-checks-selftest: $(GRADE_PLACED_DEF) $(CI_REFERENCE_DEF)
	$(MAKE) --no-print-directory grade-checks-selftest GRADE_CHECK_DEF=$(GRADE_PLACED_DEF) \
		GRADE_CHECK_NETLIST=$(GRADE_PLACED_V) GRADE_CHECK_SPEF= GRADE_REFERENCE_DEF=$(CI_REFERENCE_DEF) \
		GRADE_CHECK_DIR=$(CI_DIR)/grade1250-checks
