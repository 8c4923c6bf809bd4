# stepping B0's own checks, run alone or among the project checks by b0-checks
B0_CHECK_DIR     ?= $(B0_DIR)/checks
B0_CHECK_DEF     ?= $(B0_FLOW_RESULTS)/6_final.def
B0_CHECK_NETLIST ?= $(B0_FLOW_RESULTS)/6_final.v
B0_CHECK_SPEF    ?= build/signoff/mipgen_l8_b0/parasitics/SS.spef
B0_SIGNOFF_REPORT ?= build/signoff/mipgen_l8_b0/report.json
# um2, A0's die, the level's outline goal in its locked limits
B0_DIE_AREA_MAX  ?= 34773
B0_UTILIZATION_MAX = $(shell sed -n 's/^export MIPGEN_UTILIZATION_MAX *= *//p' $(B0_CONFIG))
B0_SPARE_PITCH     = $(shell sed -n 's/^export MIPGEN_SPARE_PITCH *= *//p' $(B0_CONFIG))
B0_SPARE_PREFIX  ?= spare_
# the spare plan: the 11 x 7 grid less the 26 points in an SRAM's halo or the
# accumulators' box, one cluster beside each of five units, and the 17 that the
# layout adds where the grid leaves a point of the core beyond its reach
B0_SPARE_CLUSTERS ?= 73

B0_CHECK_VARS = CHECK_NETLIST=$(B0_CHECK_NETLIST) CHECK_SYNTH=$(B0_SYNTH_DIR)/mipgen.v CHECK_SDC=$(B0_SDC) \
	CHECK_SPEF=$(B0_CHECK_SPEF) CHECK_TB=$(B0_SRC)/tb CHECK_MODEL=$(B0_SRC)/model CHECK_CONFIG=$(B0_CONFIG) \
	CHECK_DIE_AREA_MAX=$(B0_DIE_AREA_MAX) CHECK_UTILIZATION_MAX=$(B0_UTILIZATION_MAX) \
	CHECK_SPARE_PREFIX=$(B0_SPARE_PREFIX) CHECK_SPARE_PITCH=$(B0_SPARE_PITCH) CHECK_SPARE_CLUSTERS=$(B0_SPARE_CLUSTERS) \
	CHECK_RTL=$(B0_SRC)/rtl/mipgen_apb_regs.v CHECK_SIGNOFF_REPORT=$(B0_SIGNOFF_REPORT) CHECK_DESIGN_NAME=mipgen_l8_b0
b0_check_settings = $(if $(and $(B0_UTILIZATION_MAX),$(B0_SPARE_PITCH)),,\
	$(error $(B0_CONFIG) sets no MIPGEN_UTILIZATION_MAX or MIPGEN_SPARE_PITCH))

CHECK_SPARE_PREFIX   ?=
CHECK_SPARE_PITCH    ?=
CHECK_SPARE_CLUSTERS ?=
CHECK_RTL            ?=
CHECK_SIGNOFF_REPORT ?=
CHECK_DESIGN_NAME    ?=

.PHONY: check-spares check-metal-revision check-arrival check-scan-chains b0-check-spares \
	b0-check-metal-revision b0-check-arrival b0-check-floorplan b0-checks-selftest b0-selftest-cases

check-spares:
	$(CHECK_PYTHON) scripts/check_spares.py $(CHECK_DEF) --prefix "$(CHECK_SPARE_PREFIX)" \
		--pitch "$(CHECK_SPARE_PITCH)" --clusters "$(CHECK_SPARE_CLUSTERS)"

check-metal-revision:
	$(CHECK_PYTHON) scripts/check_metal_revision.py $(CHECK_NETLIST) $(CHECK_DEF) --rtl "$(CHECK_RTL)"

check-arrival:
	$(CHECK_PYTHON) scripts/check_arrival.py "$(CHECK_SIGNOFF_REPORT)" --design "$(CHECK_DESIGN_NAME)"

# the chain trace of check-scan alone, without the shift simulation
check-scan-chains:
	mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) scripts/scan_chains.py $(CHECK_NETLIST) $(CHECK_DIR)/scan_chains.svh

b0-check-spares b0-check-metal-revision b0-check-arrival: b0-check-%: $(B0_SRC_DONE)
	$(b0_check_settings)
	$(MAKE) --no-print-directory check-$* CHECK_DEF=$(B0_CHECK_DEF) $(B0_CHECK_VARS)

# on the placed layout, or on any DEF given in B0_FLOORPLAN_DEF
B0_FLOORPLAN_DEF ?= $(B0_FLOW_RESULTS)/3_place.def
b0-check-floorplan:
	$(b0_check_settings)
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(B0_FLOORPLAN_DEF) $(B0_CHECK_VARS)

# Self-test: the new rules and the floorplan and clock-tree rules that B0 sets
# apart, each on a faulty copy of B0's final inputs
B0_SELFTEST_CASES := spare_removed spare_driven spare_copies metal_folded metal_shared opposite_moved \
	cell_copies die_area spare_chained spare_stitched arrival_missing arrival_moved

b0-checks-selftest: $(B0_SRC_DONE)
	$(b0_check_settings)
	$(MAKE) --no-print-directory b0-selftest-cases SELFTEST_DIR=$(B0_CHECK_DIR)/selftest \
		CHECK_DEF=$(B0_CHECK_DEF) $(B0_CHECK_VARS)

b0-selftest-cases:
	$(if $(CHECK_SPARE_CLUSTERS),,$(error b0-selftest-cases is run by b0-checks-selftest))
	$(if $(filter-out $(B0_SELFTEST_CASES),$(SELFTEST_CASES)),$(error b0-checks-selftest has no case $(filter-out $(B0_SELFTEST_CASES),$(SELFTEST_CASES))))
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)
	touch $(SELFTEST_DIR)/verdicts
	$(call selftest_case,spare_removed,spares,CHECK_DEF,spare_removed.def,^FAIL [0-9]+ clusters of spares. [0-9]+ planned)
	$(call selftest_case,spare_driven,spares,CHECK_DEF,spare_driven.def,^FAIL every spare output open. 1 not)
	$(call selftest_case,spare_copies,floorplan,CHECK_DEF,spare_copies.def,^FAIL utilization .* with the spares.* at most 55%)
	$(call selftest_case,metal_folded,metal-revision,CHECK_NETLIST,metal_folded.v,^FAIL bit 3: one tie cell .* 0 found)
	$(call selftest_case,metal_shared,metal-revision,CHECK_NETLIST,metal_shared.v,^FAIL bit 0: .* rdata_q of bits 0 3)
	$(call selftest_case,opposite_moved,metal-revision,CHECK_DEF,opposite_moved.def,^FAIL bit 3: .* apart. at most 2.0 um)
	$(call selftest_case,cell_copies,floorplan,CHECK_SYNTH,cell_copies.v,^FAIL utilization .* at most 55%)
	$(call selftest_run,die_area,clock-tree,CHECK_DIE_AREA_MAX=34000 CHECK_SPEF=,^FAIL die .* at most 34000 um2)
	$(call selftest_case,spare_chained,scan-chains,CHECK_NETLIST,spare_chained.v,^FAIL chain [0-9]+ passes spare)
	$(call selftest_case,spare_stitched,floorplan,CHECK_DEF,spare_stitched.def,^FAIL chain [0-9]+ passes spare)
	$(call selftest_run,arrival_missing,arrival,CHECK_SIGNOFF_REPORT=$(SELFTEST_DIR)/missing.json,^FAIL sign-off report .* cannot be read)
	$(call selftest_case,arrival_moved,arrival,CHECK_SIGNOFF_REPORT,arrival_moved.json,^FAIL TT: mean clk_core arrival)
	@passed=$$(grep -c '^pass' $(SELFTEST_DIR)/verdicts); failed=$$(grep -c '^fail' $(SELFTEST_DIR)/verdicts); \
	echo "$$passed passed, $$failed failed"; \
	[ $$passed -eq $(words $(or $(SELFTEST_CASES),$(B0_SELFTEST_CASES))) ] && [ $$failed -eq 0 ]
