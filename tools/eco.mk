# functional ECO on the routed 1.0 database, run by laypnr in the stock flow's
# environment with its own results folder; each stage saves a database
ECO_WORK     = $(abspath build/eco1/flow)
ECO_RESULTS  = $(ECO_WORK)/results/asap7/mipgen/base
ECO_NETLIST ?= $(ECO_SYNTH_DIR)/mipgen.v
ECO_THREADS ?= 8

ECO_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(ECO_WORK) \
	NUM_CORES=$(ECO_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	OPENROAD_EXE=$(FLOW_PNR)

# a stage runs one script; its stamp follows the script's content
define eco_stage
$(ECO_WORK)/$(1).stamp: FORCE
	@scripts/stamp.sh $$@ eco/$(2)

$(ECO_RESULTS)/$(1).odb: $(ECO_RESULTS)/$(3).odb $(ECO_WORK)/$(1).stamp $(4)
	rm -f $$@
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath eco/$(2)) RUN_LOG_NAME_STEM=$(1) MIPGEN_ECO_PATCH=$(ECO_RESULTS)/eco_patch.tcl \
		> $(ECO_WORK)/$(1).log 2>&1
	@grep -E '^\[(ERROR|WARNING FLW)|FLW-10' $(ECO_WORK)/$(1).log || true
	@test -f $$@ || { tail -n 30 $(ECO_WORK)/$(1).log; exit 1; }
endef

# the 1.0 layout is made first; it is only read
$(ECO_WORK)/start.stamp: FORCE flow-finish
	@mkdir -p $(ECO_RESULTS)
	@scripts/stamp.sh $@ $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc

$(ECO_RESULTS)/eco_0_start.odb: $(ECO_WORK)/start.stamp
	cp $(FLOW_RESULTS)/6_final.odb $@
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc

$(ECO_WORK)/patch.stamp: FORCE
	@mkdir -p $(ECO_RESULTS)
	@scripts/stamp.sh $@ $(ECO_NETLIST) build/synth/mipgen.v eco/registers.txt scripts/eco_cones.py scripts/netlist.py

$(ECO_RESULTS)/eco_patch.tcl: $(ECO_WORK)/patch.stamp $(ECO_NETLIST) $(SYNTH_DIR)/mipgen.v
	python3 scripts/eco_cones.py $(ECO_NETLIST) build/synth/mipgen.v eco/registers.txt $@

$(eval $(call eco_stage,eco_1_edit,edit.tcl,eco_0_start,$(ECO_RESULTS)/eco_patch.tcl))
$(eval $(call eco_stage,eco_2_repair,repair.tcl,eco_1_edit,))
$(eval $(call eco_stage,eco_3_route,route.tcl,eco_2_repair,))
$(eval $(call eco_stage,6_1_fill,fill.tcl,eco_3_route,))

.PHONY: eco-edit eco-repair eco-route eco-finish
eco-edit: $(ECO_RESULTS)/eco_1_edit.odb
eco-repair: $(ECO_RESULTS)/eco_2_repair.odb
eco-route: $(ECO_RESULTS)/eco_3_route.odb

# the stock flow's final report and GDS merge, on the ECO's filled database
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/eco_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_0_start.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_MAKE) do-6_report > $(ECO_WORK)/6_report.log 2>&1 || { tail -n 30 $(ECO_WORK)/6_report.log; exit 1; }
	$(ECO_MAKE) do-gds > $(ECO_WORK)/6_gds.log 2>&1 || { tail -n 30 $(ECO_WORK)/6_gds.log; exit 1; }

eco-finish: $(ECO_RESULTS)/6_final.gds
