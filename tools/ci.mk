# continuous integration steps that call the tools directly; scripts/ci.steps
# orders them and pins the threads of each

CI_DIR := build/ci
CI_JOBS ?= 4
L8_PLACED_DEF := $(L8_FLOW_RESULTS)/3_place.def
L8_PLACED_V := $(L8_FLOW_RESULTS)/3_place.v
B0_PLACED_DEF := $(B0_FLOW_RESULTS)/3_place.def
B0_PLACED_V := $(B0_FLOW_RESULTS)/3_place.v

.PHONY: ci-design ci-early ci-eco-design ci-eco-early ci-grade-design ci-grade-early ci-l8-function ci-l8-placed \
	ci-l8-placed-checks ci-l8-floorplan ci-l8-early ci-l8-equiv ci-l8-selftest ci-l8-design ci-b0-function \
	ci-b0-placed ci-b0-placed-checks ci-b0-floorplan ci-b0-early ci-b0-equiv ci-b0-selftest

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

# The eight-lane level A0, released as 1.3: its sources are locked, and make
# signoff runs its testbench, coverage and mutants in full.
ci-l8-design: l8-src
	signoff run signoff/mipgen_l8.toml --only lock,design -j $(CI_JOBS) --out $(CI_DIR)/l8-design

# the eight-lane level, on its patched sources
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

# stepping B0, the level under work, on its patched sources, with the same
# steps as the eight-lane level had
ci-b0-function: b0-src
	signoff run signoff/mipgen_l8_b0.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/b0-function

ci-b0-placed: b0-place
	$(MAKE) --no-print-directory $(B0_PLACED_DEF)

$(B0_PLACED_DEF) $(B0_PLACED_V) &: $(B0_FLOW_RESULTS)/3_place.odb
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $< $(B0_PLACED_DEF) $(B0_PLACED_V) \
		> $(B0_FLOW_WORK)/write_placed.tcl
	$(FLOW_PNR) -exit $(B0_FLOW_WORK)/write_placed.tcl > $(B0_FLOW_WORK)/write_placed.log 2>&1 \
		|| { rm -f $(B0_PLACED_DEF) $(B0_PLACED_V); tail -n 20 $(B0_FLOW_WORK)/write_placed.log; exit 1; }

ci-b0-placed-checks: $(B0_PLACED_DEF)
	CHECK_DEF=$(B0_PLACED_DEF) $(FLOW_OPENROAD) -exit -no_init scripts/check_placed.tcl

ci-b0-floorplan: $(B0_PLACED_DEF)
	$(MAKE) --no-print-directory b0-check-floorplan B0_FLOORPLAN_DEF=$(B0_PLACED_DEF)

ci-b0-early: $(B0_PLACED_DEF)
	signoff run signoff/mipgen_l8_b0.toml --early $(B0_PLACED_DEF) -j $(CI_JOBS) --out $(CI_DIR)/b0-early

ci-b0-equiv: $(B0_PLACED_DEF)
	$(MAKE) --no-print-directory b0-equiv B0_EQ_LAYOUT=3_place

B0_SELFTEST_DIR ?= $(CI_DIR)/b0-selftest
ci-b0-selftest: $(B0_PLACED_DEF)
	$(MAKE) --no-print-directory checks-selftest CHECK_LAYOUT=3_place CHECK_DEF=$(B0_PLACED_DEF) \
		CHECK_NETLIST=$(B0_PLACED_V) CHECK_SYNTH=$(B0_SYNTH_DIR)/mipgen.v CHECK_SPEF= \
		CHECK_TB=$(B0_SRC)/tb CHECK_MODEL=$(B0_SRC)/model CHECK_DIE_AREA_MAX=$(B0_DIE_AREA_MAX) \
		CHECK_SPARE_PREFIX=$(B0_SPARE_PREFIX) SELFTEST_DIR=$(B0_SELFTEST_DIR)

# B0's spares and metal-revision ties as placed, before the tree
.PHONY: ci-b0-spares
ci-b0-spares: $(B0_PLACED_DEF)
	$(MAKE) --no-print-directory b0-check-spares B0_CHECK_DEF=$(B0_PLACED_DEF)
	$(MAKE) --no-print-directory b0-check-metal-revision B0_CHECK_DEF=$(B0_PLACED_DEF) B0_CHECK_NETLIST=$(B0_PLACED_V)

# Stepping B1 and the speed grade, the levels under work: their bench, coverage
# and mutants on their patched sources with the reset gating of the handshake, and
# their layouts through placement with the checks that read them. B0's sources
# are locked now, and make signoff runs its bench, coverage and mutants in full.
.PHONY: ci-b0-design ci-b1-function ci-b1-placed ci-b1-placed-checks ci-b1-floorplan ci-b1-early ci-b1-equiv \
	ci-b1-spares ci-grade-function ci-grade-placed ci-grade-placed-checks ci-grade-floorplan ci-grade-placed-early \
	ci-grade-placed-equiv
ci-b0-design: b0-src
	signoff run signoff/mipgen_l8_b0.toml --only lock,design -j $(CI_JOBS) --out $(CI_DIR)/b0-design

ci-b1-function: b1-src
	signoff run signoff/mipgen_l8_b1.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/b1-function

ci-b1-placed: b1-place
	$(MAKE) --no-print-directory $(B1_PLACED_DEF)

$(B1_PLACED_DEF) $(B1_PLACED_V) &: $(B1_FLOW_RESULTS)/3_place.odb
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $< $(B1_PLACED_DEF) $(B1_PLACED_V) \
		> $(B1_FLOW_WORK)/write_placed.tcl
	$(FLOW_PNR) -exit $(B1_FLOW_WORK)/write_placed.tcl > $(B1_FLOW_WORK)/write_placed.log 2>&1 \
		|| { rm -f $(B1_PLACED_DEF) $(B1_PLACED_V); tail -n 20 $(B1_FLOW_WORK)/write_placed.log; exit 1; }

ci-b1-placed-checks: $(B1_PLACED_DEF)
	CHECK_DEF=$(B1_PLACED_DEF) $(FLOW_OPENROAD) -exit -no_init scripts/check_placed.tcl

ci-b1-floorplan: $(B1_PLACED_DEF)
	$(MAKE) --no-print-directory b1-check-floorplan B1_FLOORPLAN_DEF=$(B1_PLACED_DEF)

ci-b1-early: $(B1_PLACED_DEF)
	signoff run signoff/mipgen_l8_b1.toml --early $(B1_PLACED_DEF) -j $(CI_JOBS) --out $(CI_DIR)/b1-early

ci-b1-equiv: $(B1_PLACED_DEF)
	$(MAKE) --no-print-directory b1-equiv B1_EQ_LAYOUT=3_place

# B1's spares and metal-revision ties as placed, before the tree
ci-b1-spares: $(B1_PLACED_DEF)
	$(MAKE) --no-print-directory b1-check-spares B1_CHECK_DEF=$(B1_PLACED_DEF)
	$(MAKE) --no-print-directory b1-check-metal-revision B1_CHECK_DEF=$(B1_PLACED_DEF) B1_CHECK_NETLIST=$(B1_PLACED_V)

GRADE_PLACED_DEF := $(GRADE_FLOW_RESULTS)/3_place.def
GRADE_PLACED_V   := $(GRADE_FLOW_RESULTS)/3_place.v

ci-grade-function: grade-src
	signoff run signoff/mipgen_1250.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/grade1250-function

ci-grade-placed: grade-place
	$(MAKE) --no-print-directory $(GRADE_PLACED_V)

$(GRADE_PLACED_V): $(GRADE_FLOW_RESULTS)/3_place.odb
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $< $(GRADE_PLACED_DEF) $(GRADE_PLACED_V) \
		> $(GRADE_FLOW_WORK)/write_placed.tcl
	$(FLOW_PNR) -exit $(GRADE_FLOW_WORK)/write_placed.tcl > $(GRADE_FLOW_WORK)/write_placed.log 2>&1 \
		|| { rm -f $(GRADE_PLACED_DEF) $(GRADE_PLACED_V); tail -n 20 $(GRADE_FLOW_WORK)/write_placed.log; exit 1; }

ci-grade-placed-checks: $(GRADE_PLACED_V)
	CHECK_DEF=$(GRADE_PLACED_DEF) $(FLOW_OPENROAD) -exit -no_init scripts/check_placed.tcl

# without release 1.0's layout, which CI does not build, as reference: the pins,
# die, rows and macros against 1.0's are held by the sign-off's frozen check and
# by make grade-checks
ci-grade-floorplan: $(GRADE_PLACED_V)
	$(MAKE) --no-print-directory grade-check-floorplan GRADE_FLOORPLAN_DEF=$(GRADE_PLACED_DEF) GRADE_FLOORPLAN_PREREQUISITE= \
		GRADE_REFERENCE_DEF=

ci-grade-placed-early: $(GRADE_PLACED_V)
	signoff run signoff/mipgen_1250.toml --early $(GRADE_PLACED_DEF) -j $(CI_JOBS) --out $(CI_DIR)/grade1250-placed-early

ci-grade-placed-equiv: $(GRADE_PLACED_V)
	$(MAKE) --no-print-directory grade-equiv GRADE_EQ_LAYOUT=3_place
