# The 1,250 MHz speed grade (mipgen_1250): release 1.1's function with the
# level's own patches, synthesized by gatesyn and laid out by laypnr in the
# stock flow, in its own folders under build/grade1250.
GRADE_DIR      := build/grade1250
GRADE_SRC      := $(GRADE_DIR)/src
GRADE_SRC_DONE := $(GRADE_SRC)/patches.txt
GRADE_DESIGN   := grade1250/mipgen_1250.json
GRADE_SDC      := grade1250/mipgen_1250_func.sdc
GRADE_FLOW_SDC := grade1250/mipgen_1250_flow.sdc
GRADE_CONFIG   := layout/grade1250.mk
# ECO 1's patches first, in name order, then the level's own, then the reset
# mend of the crossings
GRADE_PATCHES  := $(sort $(wildcard eco/*.patch)) grade1250/rtl.patch $(wildcard grade1250/tb.patch) \
	$(CROSSING_PATCHES)

GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_RTL := $(call design_files,$(GRADE_DESIGN))

build/stamps/grade1250-src.stamp: FORCE
	@scripts/stamp.sh $@ $(sort $(shell find rtl model tb -type f)) $(GRADE_PATCHES) scripts/level_src.sh

$(GRADE_SRC_DONE): build/stamps/grade1250-src.stamp
	scripts/level_src.sh $(GRADE_SRC) $(GRADE_PATCHES) || { rm -rf $(GRADE_SRC); exit 1; }
	printf '%s\n' $(GRADE_PATCHES) > $@

.PHONY: grade-src grade-synth
grade-src: $(GRADE_SRC_DONE)
	@echo "grade-src: $(GRADE_SRC) from rtl/, model/, tb/ and $$(paste -s -d ' ' $(GRADE_SRC_DONE))"

grade-synth: $(GRADE_SYNTH_DIR)/mipgen.v $(GRADE_SYNTH_DIR)/mipgen.sdc

$(eval $(call synth_level,$(GRADE_SYNTH_DIR),$(GRADE_DESIGN),$(GRADE_RTL),build/stamps/grade1250-synth.stamp,$(GRADE_SRC_DONE),$(GRADE_SDC)))

# layout
GRADE_FLOW_WORK    = $(abspath $(GRADE_DIR)/flow)
GRADE_FLOW_RESULTS = $(GRADE_FLOW_WORK)/results/asap7/mipgen/base
GRADE_NETLIST     ?= $(GRADE_SYNTH_DIR)/mipgen.v
GRADE_THREADS     ?= 8
GRADE_CTS_ARGS    ?= $(FLOW_CTS_ARGS)

GRADE_FLOW_MAKE_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(GRADE_CONFIG)) \
	WORK_HOME=$(GRADE_FLOW_WORK) \
	NUM_CORES=$(GRADE_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(GRADE_NETLIST)) \
	SDC_FILE=$(abspath $(GRADE_FLOW_SDC)) \
	-o $(GRADE_FLOW_RESULTS)/1_2_yosys.v -o $(GRADE_FLOW_RESULTS)/1_2_yosys.sdc
GRADE_FLOW_MAKE = $(MAKE) $(GRADE_FLOW_MAKE_ARGS) OPENROAD_EXE=$(FLOW_PNR) CTS_ARGS="$(GRADE_CTS_ARGS)"

GRADE_FLOW_SOURCES = $(filter-out flow/views_%,$(wildcard flow/*.tcl)) flow/config.mk grade1250/config.mk $(GRADE_CONFIG) \
	$(wildcard grade1250/*.tcl) tools/grade1250.mk $(GRADE_FLOW_SDC) $(GRADE_SDC)

$(GRADE_FLOW_WORK)/flow.stamp: FORCE
	@scripts/stamp.sh $@ $(GRADE_FLOW_SOURCES)

$(GRADE_FLOW_RESULTS)/1_2_yosys.v: $(GRADE_NETLIST) $(GRADE_FLOW_WORK)/flow.stamp
	mkdir -p $(@D)
	cp $< $@
	rm -f $(GRADE_FLOW_RESULTS)/1_synth.odb

$(GRADE_FLOW_RESULTS)/1_2_yosys.sdc: $(GRADE_FLOW_SDC) $(GRADE_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(GRADE_FLOW_RESULTS)/1_synth.odb

GRADE_FLOW_INPUTS = $(GRADE_FLOW_RESULTS)/1_2_yosys.v $(GRADE_FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: grade-floorplan grade-place grade-cts grade-route grade-finish grade-placed-def

grade-floorplan: $(GRADE_FLOW_INPUTS)
	$(GRADE_FLOW_MAKE) floorplan

grade-place: $(GRADE_FLOW_INPUTS)
	$(GRADE_FLOW_MAKE) place

grade-cts: $(GRADE_FLOW_INPUTS)
	$(GRADE_FLOW_MAKE) cts

grade-route: $(GRADE_FLOW_INPUTS)
	$(GRADE_FLOW_MAKE) route

grade-finish: $(GRADE_FLOW_INPUTS)
	$(GRADE_FLOW_MAKE) finish

grade-placed-def: grade-place
	printf 'read_db %s\nwrite_def %s\n' $(GRADE_FLOW_RESULTS)/3_place.odb $(GRADE_FLOW_RESULTS)/3_place.def \
		> $(GRADE_FLOW_WORK)/write_placed_def.tcl
	$(FLOW_PNR) -exit $(GRADE_FLOW_WORK)/write_placed_def.tcl
