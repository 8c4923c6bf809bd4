# place and route: the stock flow's stages, each run by laypnr
FLOW_DIR      ?= build/flow
FLOW_NETLIST  ?= build/synth/mipgen.v
FLOW_SDC      ?= constraints/mipgen_flow.sdc
FLOW_CONFIG   ?= flow/config.mk
FLOW_THREADS  ?= 8
FLOW_PNR      ?= /usr/local/bin/laypnr
FLOW_OPENROAD ?= openroad
FLOW_PYTHON   ?= python3

FLOW_WORK    = $(abspath $(FLOW_DIR))
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/mipgen/base

# the netlist and constraints are copied in as the stock synthesis outputs, and -o
# keeps make from running its own synthesis over them
FLOW_MAKE_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
# laypnr's tree builder spends skew on timing unless -max_skew bounds it: a first
# route had 217 ps between a gated branch and the rest, and the port registers
# on the west and east edges must lie within 30 ps of the mean arrival
FLOW_CTS_ARGS ?= -max_skew 25 -repair_clock_nets
FLOW_MAKE = $(MAKE) $(FLOW_MAKE_ARGS) OPENROAD_EXE=$(FLOW_PNR) CTS_ARGS="$(FLOW_CTS_ARGS)"

# analysis scripts that openroad runs in the same environment, on the stock
# flow's results
FLOW_OPENROAD_RUN = $(MAKE) $(FLOW_MAKE_ARGS) OPENROAD_EXE=$(shell command -v $(FLOW_OPENROAD)) run

# the flow's own make follows only dates from the netlist on, so a change in the
# content of a hook, the settings or the constraints restarts it from the floorplan
FLOW_SOURCES = $(filter-out flow/views_%,$(wildcard flow/*.tcl)) $(FLOW_CONFIG) tools/flow.mk \
	$(FLOW_SDC) constraints/mipgen_func.sdc

$(FLOW_WORK)/flow.stamp: FORCE
	@scripts/stamp.sh $@ $(FLOW_SOURCES)

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_WORK)/flow.stamp
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) constraints/mipgen_func.sdc
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

FLOW_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-floorplan flow-place flow-cts flow-route flow-finish flow-placed-def flow-check-floorplan \
	flow-image flow-ir flow-check-m7 flow-routed-image flow-clean

flow-floorplan: $(FLOW_INPUTS)
	$(FLOW_MAKE) floorplan

flow-place: $(FLOW_INPUTS)
	$(FLOW_MAKE) place

flow-cts: $(FLOW_INPUTS)
	$(FLOW_MAKE) cts

flow-route: $(FLOW_INPUTS)
	$(FLOW_MAKE) route

flow-finish: $(FLOW_INPUTS)
	$(FLOW_MAKE) finish

# openroad can't read the layout database of the router, so the checks and
# pictures get DEF
flow-placed-def: flow-place
	printf 'read_db %s\nwrite_def %s\n' $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.def \
		> $(FLOW_WORK)/write_placed_def.tcl
	$(FLOW_PNR) -exit $(FLOW_WORK)/write_placed_def.tcl

flow-check-floorplan: flow-placed-def
	CHECK_DEF=$(FLOW_RESULTS)/3_place.def CHECK_NETLIST=$(FLOW_NETLIST) \
		$(FLOW_OPENROAD) -exit -no_init scripts/check_floorplan.tcl

flow-image: flow-placed-def
	IMAGE_DEF=$(FLOW_RESULTS)/3_place.def IMAGE_PNG=$(FLOW_WORK)/mipgen_placed.png QT_QPA_PLATFORM=offscreen \
		$(FLOW_OPENROAD) -exit -no_init scripts/layout_image.tcl

# static drop of the routed grid, with the memories at their power budget
flow-ir: flow-finish
	$(FLOW_OPENROAD_RUN) RUN_SCRIPT=$(abspath flow/ir.tcl) RUN_LOG_NAME_STEM=6_ir

flow-check-m7: flow-finish
	$(FLOW_PYTHON) scripts/check_m7.py $(FLOW_RESULTS)/6_final.def

flow-routed-image: flow-finish
	IMAGE_DEF=$(FLOW_RESULTS)/6_final.def IMAGE_PNG=$(FLOW_WORK)/mipgen_routed.png IMAGE_ROUTED=1 IMAGE_WIDTH=640 \
		QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) -exit -no_init scripts/layout_image.tcl

flow-clean:
	rm -rf $(FLOW_WORK)
