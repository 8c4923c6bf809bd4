# continuous integration steps that call the tools directly; scripts/ci.sh runs them in order

CI_DIR := build/ci
CI_JOBS ?= 8
FLOW_PLACED_DEF := $(FLOW_RESULTS)/3_place.def
FLOW_PLACED_V := $(FLOW_RESULTS)/3_place.v

.PHONY: ci-function ci-placed ci-equiv ci-early ci-floorplan ci-placed-checks ci-eco-function ci-eco-early

# testbench, coverage, mutants and the lock, on the RTL alone
ci-function:
	signoff run signoff/mipgen.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/function

# the placed layout as DEF and its netlist with scan stitched, for the checks below
ci-placed: flow-place
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(FLOW_RESULTS)/3_place.odb $(FLOW_PLACED_DEF) $(FLOW_PLACED_V) \
		> $(FLOW_WORK)/write_placed.tcl
	$(FLOW_PNR) -exit $(FLOW_WORK)/write_placed.tcl > $(FLOW_WORK)/write_placed.log 2>&1 \
		|| { tail -n 20 $(FLOW_WORK)/write_placed.log; exit 1; }

# the last netlist of the flow against the RTL, in functional mode
ci-equiv: ci-placed
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(FLOW_PLACED_V) EQ_SCAN=1

# constraints and taps in every mode and corner, on the placed layout
ci-early: ci-placed
	signoff run signoff/mipgen.toml --early $(FLOW_PLACED_DEF) --out $(CI_DIR)/early

ci-floorplan: ci-placed
	CHECK_DEF=$(FLOW_PLACED_DEF) CHECK_NETLIST=$(FLOW_NETLIST) \
		$(FLOW_OPENROAD) -exit -no_init scripts/check_floorplan.tcl

ci-placed-checks: ci-placed
	CHECK_DEF=$(FLOW_PLACED_DEF) $(FLOW_OPENROAD) -exit -no_init scripts/check_placed.tcl

# ECO 1 on its patched sources, and its constraints on its synthesized netlist.
# CI does not run the ECO layout, so the early check judges no taps there.
ci-eco-function: eco-src
	signoff run signoff/mipgen_eco1.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/eco1-function

ci-eco-early: eco-synth
	signoff run signoff/mipgen_eco1.toml --early $(ECO_SYNTH_DIR)/mipgen.v --out $(CI_DIR)/eco1-early
