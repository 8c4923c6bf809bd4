# project checks on the layout after sign-off: scan shift and reset simulations in
# poppy, then the clock tree, SLVT and M7 scripts. They read the final results by
# default; CHECK_LAYOUT=3_place runs them on the placed layout instead.
CHECK_LAYOUT   ?= 6_final
CHECK_DEF      ?= $(FLOW_RESULTS)/$(CHECK_LAYOUT).def
CHECK_NETLIST  ?= $(FLOW_RESULTS)/$(CHECK_LAYOUT).v
CHECK_SYNTH    ?= $(FLOW_RESULTS)/1_2_yosys.v
CHECK_SDC      ?= constraints/mipgen_func.sdc
# the gate-level testbenches and the SRAM models
CHECK_TB       ?= tb
CHECK_MODEL    ?= model
# parasitics of the slow corner from sign-off; without them the clock tree
# check estimates its own from placement and says so
CHECK_SPEF     ?= $(wildcard build/signoff/mipgen/parasitics/SS.spef)
CHECK_DIR      ?= build/checks/$(CHECK_LAYOUT)
CHECK_THREADS  ?= 4
# a level's own settings and limits, left empty for mipgen, whose rules are built in
CHECK_CONFIG           ?=
CHECK_REFERENCE_DEF    ?=
CHECK_UTILIZATION_MAX  ?=
CHECK_MEAN_ARRIVAL_MAX ?=
CHECK_DIE_AREA_MAX     ?=
CHECK_PYTHON   ?= python3
CHECK_OPENROAD ?= openroad
CHECK_SIM      ?= poppy

# the kit's cell models renamed to the flavors in use, a run-time copy
CHECK_CELLS := build/checks/cells.v
CHECK_SIM_ARGS = --seed 1 -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
CHECK_MODELS = $(abspath $(CHECK_MODEL)/fakeram_256x64.v $(CHECK_MODEL)/fakeram7_64x256.v)
CHECK_NAMES := scan reset clock-tree slvt m7 loops

.PHONY: check-scan check-reset check-clock-tree check-slvt check-m7 check-loops check-floorplan checks-selftest eco-checks \
	grade-checks grade-check-floorplan grade-checks-selftest grade-selftest-cases

$(CHECK_CELLS): scripts/cell_models.py
	mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/cell_models.py $@

# a gate-level testbench CHECK_TB/mipgen_NAME_tb.sv on the netlist, in CHECK_DIR/NAME
define check_sim
	printf '%s\n' +incdir+$(abspath $(CHECK_DIR)/$(1)) $(abspath $(CHECK_CELLS)) $(CHECK_MODELS) \
		$(abspath $(CHECK_NETLIST)) $(abspath $(CHECK_TB)/mipgen_$(1)_tb.sv) > $(CHECK_DIR)/$(1)/files.f
	cd $(CHECK_DIR)/$(1) && $(CHECK_SIM) sim -f files.f --top mipgen_$(1)_tb $(CHECK_SIM_ARGS)
endef

check-scan: $(CHECK_CELLS)
	rm -rf $(CHECK_DIR)/scan
	mkdir -p $(CHECK_DIR)/scan
	$(CHECK_PYTHON) scripts/scan_chains.py $(CHECK_NETLIST) $(CHECK_DIR)/scan/scan_chains.svh
	$(CHECK_PYTHON) scripts/bench_ports.py $(CHECK_NETLIST) $(CHECK_DIR)/scan/mipgen_ports.svh
	$(call check_sim,scan)

check-reset: $(CHECK_CELLS)
	rm -rf $(CHECK_DIR)/reset
	mkdir -p $(CHECK_DIR)/reset
	$(CHECK_PYTHON) scripts/bench_ports.py $(CHECK_NETLIST) $(CHECK_DIR)/reset/mipgen_ports.svh
	$(call check_sim,reset)

check-clock-tree:
	CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(CHECK_SYNTH) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CHECK_SDC) \
		CHECK_UTILIZATION_MAX=$(CHECK_UTILIZATION_MAX) CHECK_MEAN_ARRIVAL_MAX=$(CHECK_MEAN_ARRIVAL_MAX) \
		CHECK_DIE_AREA_MAX=$(CHECK_DIE_AREA_MAX) \
		$(CHECK_OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/check_clock_tree.tcl

# outline, utilization, macros, pins and scan structure, by the plan of the
# synthesized netlist
check-floorplan:
	CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(CHECK_SYNTH) CHECK_CONFIG=$(CHECK_CONFIG) CHECK_REFERENCE_DEF=$(CHECK_REFERENCE_DEF) \
		$(CHECK_OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/check_floorplan.tcl

check-slvt:
	$(CHECK_PYTHON) scripts/check_slvt.py $(CHECK_DEF)

check-m7:
	$(CHECK_PYTHON) scripts/check_m7.py $(CHECK_DEF)

# the running-sum loops at SS, with the built tree on the final layout
check-loops:
	LOOP_DEF=$(CHECK_DEF) LOOP_SDC=$(CHECK_SDC) $(if $(CHECK_SPEF),LOOP_SPEF=$(CHECK_SPEF)) \
		LOOP_PROPAGATED=$(if $(filter 6_final,$(CHECK_LAYOUT)),1,0) \
		$(CHECK_OPENROAD) -exit -no_init scripts/report_loops.tcl

# every check, each with its own log; the last line counts them
checks:
	@mkdir -p $(CHECK_DIR)
	@passed=0; failed=0; \
	for name in $(CHECK_NAMES); do \
	  echo "== $$name"; \
	  if $(MAKE) --no-print-directory check-$$name > $(CHECK_DIR)/$$name.log 2>&1; then \
	    passed=$$((passed + 1)); \
	    grep -E '^(ok|info|PASSED|FAILED|chain +[0-9]+:|checked|scan shift|reset outputs|tile_tready rose|level-[45] running|report_loops|[0-9]+ (standard|scan|samples))' \
	      $(CHECK_DIR)/$$name.log | tail -n 24; \
	    echo "checks: $$name passed"; \
	  else \
	    failed=$$((failed + 1)); \
	    grep -v -E '^\[(INFO|WARNING)' $(CHECK_DIR)/$$name.log | tail -n 30; \
	    echo "checks: $$name FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ECO 1: every check on the final ECO layout, with its own testbenches and
# models and the slow-corner parasitics of its sign-off, which must exist
ECO_CHECK_DIR  ?= $(ECO_DIR)/checks
ECO_CHECK_SPEF ?= build/signoff/mipgen_eco1/parasitics/SS.spef

eco-checks: $(ECO_SRC_DONE)
	$(MAKE) --no-print-directory checks CHECK_DEF=$(ECO_RESULTS)/6_final.def CHECK_NETLIST=$(ECO_RESULTS)/6_final.v \
		CHECK_SYNTH=$(ECO_SYNTH_DIR)/mipgen.v CHECK_SPEF=$(ECO_CHECK_SPEF) CHECK_DIR=$(ECO_CHECK_DIR) \
		CHECK_TB=$(ECO_SRC)/tb CHECK_MODEL=$(ECO_SRC)/model

# Self-test: each check runs on a copy of its good input with one fault, derived
# by scripts/derive_faults.py, and must fail there with the message given.
# Arguments: fault, check, input variable, file, message (an extended regular
# expression without commas).
SELFTEST_DIR := build/checks/selftest

# With SELFTEST_CASES set, only the cases it names run (CI splits the cases of
# checks-selftest into steps that run side by side); a target that counts its
# verdicts then expects as many as it names.
SELFTEST_CASES ?=
selftest_wanted = case " $(or $(SELFTEST_CASES),$(1)) " in *" $(1) "*) true;; *) false;; esac

define selftest_case
	@if $(call selftest_wanted,$(1)); then \
	  $(CHECK_PYTHON) scripts/derive_faults.py $(1) $($(3)) $(SELFTEST_DIR)/$(4); fi
	$(call selftest_run,$(1),$(2),$(3)=$(abspath $(SELFTEST_DIR)/$(4)),$(5))
endef

# a check run with one variable set, such as a limit below the good input's
# figure, where it must fail with the message given (name, check, assignment,
# message)
define selftest_run
	@if ! $(call selftest_wanted,$(1)); then \
	  true; \
	elif $(MAKE) --no-print-directory check-$(2) $(3) CHECK_DIR=$(SELFTEST_DIR)/$(1) \
	    > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "selftest: $(1) passed check-$(2)"; echo fail >> $(SELFTEST_DIR)/verdicts; \
	elif grep -E -m 3 '$(4)' $(SELFTEST_DIR)/$(1).log; then \
	  echo "selftest: $(1) failed check-$(2), as it must"; echo pass >> $(SELFTEST_DIR)/verdicts; \
	else \
	  tail -n 20 $(SELFTEST_DIR)/$(1).log; \
	  echo "selftest: $(1) failed check-$(2) without the expected message"; echo fail >> $(SELFTEST_DIR)/verdicts; \
	fi
endef

SELFTEST_NAMES := scan_enable gate_enable control_x core_rows old_outline clock_delay die_area \
	slvt_share m7_track loop_period loop_exception

checks-selftest:
	$(if $(filter-out $(SELFTEST_NAMES),$(SELFTEST_CASES)),$(error checks-selftest has no case $(filter-out $(SELFTEST_NAMES),$(SELFTEST_CASES))))
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)
	touch $(SELFTEST_DIR)/verdicts
	$(call selftest_case,scan_enable,scan,CHECK_NETLIST,scan_enable.v,^chain .*bits wrong +FAIL)
	$(call selftest_case,gate_enable,scan,CHECK_NETLIST,gate_enable.v,^FAIL clock gate .* has SE from fault_tie_cell)
	$(call selftest_case,control_x,reset,CHECK_NETLIST,control_x.v,^tile_tready: X or Z)
	$(call selftest_case,core_rows,clock-tree,CHECK_DEF,core_rows.def,^FAIL utilization)
	$(call selftest_case,old_outline,clock-tree,CHECK_DEF,old_outline.def,^FAIL die 224.856 x 141.480 um)
	$(call selftest_case,clock_delay,clock-tree,CHECK_DEF,clock_delay.def,^FAIL clk_core port registers)
	$(call selftest_run,die_area,clock-tree,CHECK_DIE_AREA_MAX=30000,^FAIL die .* at most 30000 um2)
	$(call selftest_case,slvt_share,slvt,CHECK_DEF,slvt_share.def,^FAILED: SLVT share)
	$(call selftest_case,m7_track,m7,CHECK_DEF,m7_track.def,^FAIL M7.* (on a reserved track|from reserved track))
	$(call selftest_case,loop_period,loops,CHECK_SDC,loop_period.sdc,^FAIL level-[45] running sums? miss by)
	$(call selftest_case,loop_exception,loops,CHECK_SDC,loop_exception.sdc,^FAIL an exception names a running sum)
	@passed=$$(grep -c '^pass' $(SELFTEST_DIR)/verdicts); failed=$$(grep -c '^fail' $(SELFTEST_DIR)/verdicts); \
	echo "$$passed passed, $$failed failed"; \
	[ $$passed -eq $(words $(or $(SELFTEST_CASES),$(SELFTEST_NAMES))) ] && [ $$failed -eq 0 ]

# mipgen_1250: the checks and the floorplan check on the level's final layout,
# with its own sources, constraints and settings. The outline, pins and macros
# must repeat release 1.0's, whose rebuilt DEF make check-release-1.0 holds to the
# release checksums.
GRADE_CHECK_DIR     ?= $(GRADE_DIR)/checks
GRADE_CHECK_DEF     ?= $(GRADE_FLOW_RESULTS)/6_final.def
GRADE_CHECK_NETLIST ?= $(GRADE_FLOW_RESULTS)/6_final.v
GRADE_CHECK_SYNTH   ?= $(GRADE_SYNTH_DIR)/mipgen.v
GRADE_CHECK_SPEF    ?= build/signoff/mipgen_1250/parasitics/SS.spef
GRADE_REFERENCE_DEF ?= $(FLOW_RESULTS)/6_final.def
GRADE_FLOORPLAN_DEF ?= $(GRADE_FLOW_RESULTS)/3_place.def
# ps, release 1.0's mean clk_core arrival at SS as this check measures it, late
# with derates on sign-off's SS parasitics (sign-off's own measure gives 251.3 ps)
GRADE_MEAN_ARRIVAL_MAX ?= 271.3
# the utilization bound stands in release 1.2's settings, which the level's own include
GRADE_UTILIZATION_MAX   = $(shell sed -n 's/^export MIPGEN_UTILIZATION_MAX *= *//p' grade1250/config.mk)

GRADE_CHECK_VARS = CHECK_NETLIST=$(GRADE_CHECK_NETLIST) CHECK_SYNTH=$(GRADE_CHECK_SYNTH) CHECK_SDC=$(GRADE_SDC) \
	CHECK_SPEF=$(GRADE_CHECK_SPEF) CHECK_TB=$(GRADE_SRC)/tb CHECK_MODEL=$(GRADE_SRC)/model \
	CHECK_CONFIG=$(GRADE_CONFIG) CHECK_REFERENCE_DEF=$(GRADE_REFERENCE_DEF) \
	CHECK_UTILIZATION_MAX=$(GRADE_UTILIZATION_MAX) CHECK_MEAN_ARRIVAL_MAX=$(GRADE_MEAN_ARRIVAL_MAX)
grade_check_settings = $(if $(GRADE_UTILIZATION_MAX),,$(error $(GRADE_CONFIG) sets no MIPGEN_UTILIZATION_MAX))

grade-checks: $(GRADE_SRC_DONE)
	$(grade_check_settings)
	$(MAKE) --no-print-directory checks CHECK_NAMES="$(CHECK_NAMES) floorplan" CHECK_DEF=$(GRADE_CHECK_DEF) \
		CHECK_DIR=$(GRADE_CHECK_DIR) $(GRADE_CHECK_VARS)

# on the placed layout, written first as for flow-check-floorplan, or on any DEF
# given in GRADE_FLOORPLAN_DEF
GRADE_FLOORPLAN_PREREQUISITE ?= $(if $(filter $(GRADE_FLOW_RESULTS)/3_place.def,$(GRADE_FLOORPLAN_DEF)),grade-placed-def)
grade-check-floorplan: $(GRADE_FLOORPLAN_PREREQUISITE)
	$(grade_check_settings)
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(GRADE_FLOORPLAN_DEF) $(GRADE_CHECK_VARS)

# the level's own rules, each on a faulty copy of the level's inputs
grade-checks-selftest:
	$(grade_check_settings)
	$(MAKE) --no-print-directory grade-selftest-cases SELFTEST_DIR=$(GRADE_CHECK_DIR)/selftest \
		CHECK_DEF=$(GRADE_CHECK_DEF) $(GRADE_CHECK_VARS)

grade-selftest-cases:
	$(if $(CHECK_REFERENCE_DEF),,$(error grade-selftest-cases is run by grade-checks-selftest))
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)
	$(call selftest_case,macro_moved,floorplan,CHECK_DEF,macro_moved.def,^FAIL u_crosstile.* reference [0-9.]+ [0-9.]+ um)
	$(call selftest_case,pin_moved,floorplan,CHECK_DEF,pin_moved.def,^FAIL 1 of [0-9]+ pins differ from the reference .*tile_tdata)
	$(call selftest_case,old_outline,floorplan,CHECK_DEF,old_outline.def,^FAIL die .* reference 0.000 0.000 225.504 140.940 um)
	$(call selftest_case,cell_copies,floorplan,CHECK_SYNTH,cell_copies.v,^FAIL utilization .* at most [0-9.]+%)
	$(call selftest_run,mean_arrival,clock-tree,CHECK_MEAN_ARRIVAL_MAX=100,^FAIL clk_core mean arrival .* limit 100.0 ps)
	@passed=$$(grep -c '^pass' $(SELFTEST_DIR)/verdicts); failed=$$(grep -c '^fail' $(SELFTEST_DIR)/verdicts); \
	echo "$$passed passed, $$failed failed"; \
	[ $$passed -eq 5 ] && [ $$failed -eq 0 ]

# mipgen_l8: the checks and the floorplan check on the level's final layout, with
# its own sources and settings. Its outline is its own, so the floorplan check
# holds it to 1.6:1 and 54% within 0.5% with no reference layout.
L8_CHECK_DIR     ?= $(L8_DIR)/checks
L8_CHECK_DEF     ?= $(L8_FLOW_RESULTS)/6_final.def
L8_CHECK_NETLIST ?= $(L8_FLOW_RESULTS)/6_final.v
L8_CHECK_SPEF    ?= build/signoff/mipgen_l8/parasitics/SS.spef
# um2, the level's outline goal in its locked limits
L8_DIE_AREA_MAX  ?= 36400

L8_CHECK_VARS = CHECK_NETLIST=$(L8_CHECK_NETLIST) CHECK_SYNTH=$(L8_SYNTH_DIR)/mipgen.v CHECK_SDC=$(L8_SDC) \
	CHECK_SPEF=$(L8_CHECK_SPEF) CHECK_TB=$(L8_SRC)/tb CHECK_MODEL=$(L8_SRC)/model CHECK_CONFIG=$(L8_CONFIG) \
	CHECK_DIE_AREA_MAX=$(L8_DIE_AREA_MAX)

.PHONY: l8-checks l8-check-floorplan
l8-checks: $(L8_SRC_DONE)
	$(MAKE) --no-print-directory checks CHECK_NAMES="$(CHECK_NAMES) floorplan" CHECK_DEF=$(L8_CHECK_DEF) \
		CHECK_DIR=$(L8_CHECK_DIR) $(L8_CHECK_VARS)

# on the placed layout, or on any DEF given in L8_FLOORPLAN_DEF
L8_FLOORPLAN_DEF ?= $(L8_FLOW_RESULTS)/3_place.def
l8-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(L8_FLOORPLAN_DEF) $(L8_CHECK_VARS)
