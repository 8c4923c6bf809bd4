# stepping B1's own checks, run alone or among the project checks by b1-checks
B1_CHECK_DIR      ?= $(B1_DIR)/checks
B1_CHECK_DEF      ?= $(B1_FLOW_RESULTS)/6_final.def
B1_CHECK_NETLIST  ?= $(B1_FLOW_RESULTS)/6_final.v
B1_CHECK_SPEF     ?= build/signoff/mipgen_l8_b1/parasitics/SS.spef
B1_SIGNOFF_REPORT ?= build/signoff/mipgen_l8_b1/report.json
# the spares that the edit connected, from its record
B1_SPARES_USED    ?= $(B1_FLOW_RESULTS)/eco2_spares.txt

B1_CHECK_VARS = CHECK_NETLIST=$(B1_CHECK_NETLIST) CHECK_SYNTH=$(B1_SYNTH_DIR)/mipgen.v CHECK_SDC=$(B0_SDC) \
	CHECK_SPEF=$(B1_CHECK_SPEF) CHECK_TB=$(B1_SRC)/tb CHECK_MODEL=$(B1_SRC)/model CHECK_CONFIG=$(B0_CONFIG) \
	CHECK_DIE_AREA_MAX=$(B0_DIE_AREA_MAX) CHECK_UTILIZATION_MAX=$(B0_UTILIZATION_MAX) \
	CHECK_SPARE_PREFIX=$(B0_SPARE_PREFIX) CHECK_SPARE_PITCH=$(B0_SPARE_PITCH) CHECK_SPARE_CLUSTERS=$(B0_SPARE_CLUSTERS) \
	CHECK_SPARE_USED=$(B1_SPARES_USED) CHECK_RTL=$(B1_SRC)/rtl/mipgen_apb_regs.v \
	CHECK_SIGNOFF_REPORT=$(B1_SIGNOFF_REPORT) CHECK_DESIGN_NAME=mipgen_l8_b1

CHECK_SPARE_USED ?=

.PHONY: check-spares-used b1-check-spares-used b1-check-metal-revision b1-check-arrival b1-checks-selftest \
	b1-selftest-cases

# B0's spare rules on the spares left unused, and the used ones in the logic
check-spares-used:
	$(if $(CHECK_SPARE_USED),,$(error check-spares-used needs CHECK_SPARE_USED))
	$(CHECK_PYTHON) scripts/check_spares.py $(CHECK_DEF) --prefix "$(CHECK_SPARE_PREFIX)" \
		--pitch "$(CHECK_SPARE_PITCH)" --clusters "$(CHECK_SPARE_CLUSTERS)" --used "$(CHECK_SPARE_USED)"

b1-check-spares-used b1-check-metal-revision b1-check-arrival: b1-check-%: $(B1_SRC_DONE)
	$(b0_check_settings)
	$(MAKE) --no-print-directory check-$* CHECK_DEF=$(B1_CHECK_DEF) $(B1_CHECK_VARS)

# Self-test: the spare check on a list that leaves out a used spare, and the
# metal-revision check on B0's layout against B1's RTL
B1_SELFTEST_CASES := spare_unlisted revision_unchanged

b1-checks-selftest: $(B1_SRC_DONE)
	$(b0_check_settings)
	$(MAKE) --no-print-directory b1-selftest-cases SELFTEST_DIR=$(B1_CHECK_DIR)/selftest \
		CHECK_DEF=$(B1_CHECK_DEF) $(B1_CHECK_VARS)

b1-selftest-cases:
	$(if $(CHECK_SPARE_USED),,$(error b1-selftest-cases is run by b1-checks-selftest))
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)
	touch $(SELFTEST_DIR)/verdicts
	grep -v '^spare_3_6_inv_x2 ' $(CHECK_SPARE_USED) > $(SELFTEST_DIR)/spares_unlisted.txt
	$(call selftest_run,spare_unlisted,spares-used,CHECK_SPARE_USED=$(abspath $(SELFTEST_DIR)/spares_unlisted.txt),^FAIL every spare output open. 1 not)
	$(call selftest_run,revision_unchanged,metal-revision,CHECK_NETLIST=$(B0_FLOW_RESULTS)/6_final.v CHECK_DEF=$(B0_FLOW_RESULTS)/6_final.def,^FAIL metal revision 0x00 from 8 ties. 0x01 in the RTL)
	@passed=$$(grep -c '^pass' $(SELFTEST_DIR)/verdicts); failed=$$(grep -c '^fail' $(SELFTEST_DIR)/verdicts); \
	echo "$$passed passed, $$failed failed"; \
	[ $$passed -eq $(words $(B1_SELFTEST_CASES)) ] && [ $$failed -eq 0 ]
