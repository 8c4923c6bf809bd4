# rule-check markers on B0's routed layout, read by openroad's checker and by
# the router's own (tools/b1_markers.mk)
B1_MARKERS_DIR     = build/b1/markers
B1_MARKERS_WORK    = $(abspath $(B1_MARKERS_DIR))/flow
B1_MARKERS_THREADS ?= 4
B1_MARKERS_STRIPS  ?= 4
B1_MARKERS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
B1_MARKERS_TALLY   = python3 scripts/marker_counts.py

ifeq ($(filter tools/b1_markers.mk,$(MAKEFILE_LIST)),)
include tools/b1_markers.mk
endif

B1_MARKERS_OPENROAD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(B0_CONFIG)) WORK_HOME=$(B1_MARKERS_WORK) NUM_CORES=$(B1_MARKERS_THREADS) \
	OPENROAD_EXE=$(shell command -v $(FLOW_OPENROAD)) run

# openroad's check over the whole die, on a DEF in a fresh session; the flow's
# run target pipes through tee, so the closing line is what tells success
define b1_markers_check
$(B1_MARKERS_DIR)/openroad_$(1).rpt: $(2) b1/markers.tcl
	mkdir -p $$(@D)
	rm -f $$@
	$$(B1_MARKERS_OPENROAD) RUN_SCRIPT=$(abspath b1/markers.tcl) RUN_LOG_NAME_STEM=openroad_$(1) \
		MIPGEN_MARKERS_DEF=$$(abspath $(2)) MIPGEN_MARKERS_STRIPS=$(B1_MARKERS_STRIPS) \
		MIPGEN_MARKERS_REPORT=$$(abspath $$@) > $(B1_MARKERS_DIR)/openroad_$(1).log 2>&1
	@grep '^markers: ' $(B1_MARKERS_DIR)/openroad_$(1).log || { tail -n 20 $(B1_MARKERS_DIR)/openroad_$(1).log; rm -f $$@; exit 1; }
endef

$(eval $(call b1_markers_check,def_6_final,$(B0_FLOW_RESULTS)/6_final.def))
$(eval $(call b1_markers_check,def_5_2_route,$(B1_MARKERS_DIR)/5_2_route.def))

B1_MARKERS_REPORTS = $(B1_MARKERS_DIR)/openroad_def_5_2_route.rpt $(B1_MARKERS_DIR)/openroad_def_6_final.rpt

$(B1_MARKERS_DIR)/counts.txt: $(B1_MARKERS_REPORTS) $(B1_MARKERS_ROUTER_REPORTS) scripts/marker_counts.py
	$(B1_MARKERS_TALLY) tally $(foreach report,$(B1_MARKERS_REPORTS) $(B1_MARKERS_ROUTER_REPORTS),\
		$(patsubst %.rpt,%,$(notdir $(report)))=$(report)) --out $@

# each marker of the final DEF against the streamed GDS, and against the net
# shapes that openroad itself holds after reading the DEF
$(B1_MARKERS_DIR)/measured.tsv: $(B1_MARKERS_DIR)/openroad_def_6_final.rpt $(B0_FLOW_RESULTS)/6_final.gds scripts/marker_counts.py
	$(B1_MARKERS_PYTHON) scripts/marker_counts.py measure --report $< --gds $(B0_FLOW_RESULTS)/6_final.gds \
		--out $@.tmp > $(B1_MARKERS_DIR)/measured_classes.txt
	mv $@.tmp $@

$(B1_MARKERS_DIR)/shapes.tsv: $(B1_MARKERS_DIR)/openroad_def_6_final.rpt scripts/marker_shapes.py
	rm -f $@
	$(B1_MARKERS_OPENROAD) RUN_SCRIPT=$(abspath scripts/marker_shapes.py) RUN_LOG_NAME_STEM=shapes \
		MIPGEN_MARKERS_DEF=$(B0_FLOW_RESULTS)/6_final.def MIPGEN_MARKERS_REPORT=$(abspath $<) \
		MIPGEN_MARKERS_SHAPES=$(abspath $@).tmp > $(B1_MARKERS_DIR)/shapes.log 2>&1
	@grep -q '^markers: shapes read' $(B1_MARKERS_DIR)/shapes.log || { tail -n 20 $(B1_MARKERS_DIR)/shapes.log; exit 1; }
	mv $@.tmp $@

.PHONY: b0-markers b0-markers-selftest
b0-markers: $(B1_MARKERS_DIR)/counts.txt $(B1_MARKERS_DIR)/measured.tsv $(B1_MARKERS_DIR)/shapes.tsv
	@cat $(B1_MARKERS_DIR)/counts.txt
	@echo "against the GDS (rule, layer, pieces of metal at the marker):"
	@cat $(B1_MARKERS_DIR)/measured_classes.txt
	@echo "covered by the nets' own shapes in openroad: $$(awk -F'\t' 'NR > 1 && $$6 == "yes"' $(B1_MARKERS_DIR)/shapes.tsv | wc -l) of $$(awk 'NR > 1' $(B1_MARKERS_DIR)/shapes.tsv | wc -l)"

# the tally must refuse a report with a line it does not know
b0-markers-selftest: $(B1_MARKERS_DIR)/openroad_def_6_final.rpt
	mkdir -p $(B1_MARKERS_DIR)/selftest
	cp $< $(B1_MARKERS_DIR)/selftest/unparsed.rpt
	printf 'violation type: Metal Spacing\n\tsrcs: net:VSS\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on M2\n' \
		>> $(B1_MARKERS_DIR)/selftest/unparsed.rpt
	@if $(B1_MARKERS_TALLY) tally unparsed=$(B1_MARKERS_DIR)/selftest/unparsed.rpt > $(B1_MARKERS_DIR)/selftest/unparsed.log 2>&1; then \
		echo "FAIL selftest unparsed: the tally passed a line it cannot read"; exit 1; fi
	@grep -q 'unparsed line' $(B1_MARKERS_DIR)/selftest/unparsed.log || { echo "FAIL selftest unparsed: refused for another reason"; \
		cat $(B1_MARKERS_DIR)/selftest/unparsed.log; exit 1; }
	@echo "ok   selftest unparsed: $$(cat $(B1_MARKERS_DIR)/selftest/unparsed.log)"
