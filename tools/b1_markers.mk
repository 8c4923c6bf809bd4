# rule-check markers on B0: the router's own check on its databases, and the
# pre-filler DEF that openroad reads in b1/markers.mk (openroad cannot read
# the router's odb: schema 0.139 against its 0.129)
ifndef B1_MARKERS_ROUTER_MK
B1_MARKERS_ROUTER_MK = 1

B1_MARKERS_ROUTER = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(B0_CONFIG)) WORK_HOME=$(B1_MARKERS_WORK) NUM_CORES=$(B1_MARKERS_THREADS) \
	OPENROAD_EXE=$(FLOW_PNR) run

$(B1_MARKERS_DIR)/5_2_route.def: $(B0_FLOW_RESULTS)/5_2_route.odb b1/markers_write_def.tcl
	mkdir -p $(@D)
	rm -f $@
	$(B1_MARKERS_ROUTER) RUN_SCRIPT=$(abspath b1/markers_write_def.tcl) RUN_LOG_NAME_STEM=write_5_2_route \
		MIPGEN_MARKERS_ODB=$< MIPGEN_MARKERS_WRITE_DEF=$(abspath $@).tmp > $(B1_MARKERS_DIR)/write_5_2_route.log 2>&1
	@test -s $@.tmp || { tail -n 20 $(B1_MARKERS_DIR)/write_5_2_route.log; exit 1; }
	mv $@.tmp $@

# the router's check on each database, and on the final DEF read back
define b1_markers_router_check
$(B1_MARKERS_DIR)/router_$(1).rpt: $(2) b1/markers.tcl
	mkdir -p $$(@D)
	rm -f $$@
	$$(B1_MARKERS_ROUTER) RUN_SCRIPT=$(abspath b1/markers.tcl) RUN_LOG_NAME_STEM=router_$(1) \
		$(3)=$(2) MIPGEN_MARKERS_REPORT=$$(abspath $$@) > $(B1_MARKERS_DIR)/router_$(1).log 2>&1
	@grep -q '^markers: ' $(B1_MARKERS_DIR)/router_$(1).log || { tail -n 20 $(B1_MARKERS_DIR)/router_$(1).log; rm -f $$@; exit 1; }
	@echo "router_$(1): $$$$(grep -h -E 'DRT-99(03|06)' $(B1_MARKERS_DIR)/router_$(1).log | sed 's/^\[INFO [A-Z0-9-]*\] //' | paste -s -d ' ')"
endef

$(eval $(call b1_markers_router_check,odb_5_2_route,$(B0_FLOW_RESULTS)/5_2_route.odb,MIPGEN_MARKERS_ODB))
$(eval $(call b1_markers_router_check,odb_5_route,$(B0_FLOW_RESULTS)/5_route.odb,MIPGEN_MARKERS_ODB))
$(eval $(call b1_markers_router_check,odb_6_final,$(B0_FLOW_RESULTS)/6_final.odb,MIPGEN_MARKERS_ODB))
$(eval $(call b1_markers_router_check,def_6_final,$(B0_FLOW_RESULTS)/6_final.def,MIPGEN_MARKERS_DEF))

B1_MARKERS_ROUTER_REPORTS = $(foreach run,odb_5_2_route odb_5_route odb_6_final def_6_final,$(B1_MARKERS_DIR)/router_$(run).rpt)

endif
