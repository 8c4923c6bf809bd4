# Stepping B1 (mipgen_l8_b1): ECO 2 in metal only on B0's routed layout. Its
# sources are release 1.4's with the level's own patches; the patched RTL is
# synthesized by gatesyn as the reference for equivalence, and the layout is a
# scripted edit of B0's final DEF with laypnr, in folders under build/b1.
B1_DIR      := build/b1
B1_SRC      := $(B1_DIR)/src
B1_SRC_DONE := $(B1_SRC)/patches.txt
B1_DESIGN   := b1/mipgen_l8_b1.json
# release 1.4's patches in their order, then the level's own, then the ID of
# its new layout and the reset mend of the crossings
B1_PATCHES  := $(B0_PATCHES) b1/rtl.patch b1/model.patch b1/tb.patch crossing/id.patch $(CROSSING_PATCHES)

B1_SYNTH_DIR := $(B1_DIR)/synth
B1_RTL := $(call design_files,$(B1_DESIGN))

build/stamps/b1-src.stamp: FORCE
	@scripts/stamp.sh $@ $(sort $(shell find rtl model tb -type f)) $(B1_PATCHES) scripts/level_src.sh

$(B1_SRC_DONE): build/stamps/b1-src.stamp
	scripts/level_src.sh $(B1_SRC) $(B1_PATCHES) || { rm -rf $(B1_SRC); exit 1; }
	printf '%s\n' $(B1_PATCHES) > $@

.PHONY: b1-src b1-synth b1-equiv
b1-src: $(B1_SRC_DONE)
	@echo "b1-src: $(B1_SRC) from rtl/, model/, tb/ and $$(paste -s -d ' ' $(B1_SRC_DONE))"

b1-synth: $(B1_SYNTH_DIR)/mipgen.v

$(eval $(call synth_level,$(B1_SYNTH_DIR),$(B1_DESIGN),$(B1_RTL),build/stamps/b1-synth.stamp,$(B1_SRC_DONE),$(B0_SDC)))

# its synthesized netlist against its patched RTL, or with B1_EQ_LAYOUT=6_final
# the netlist of the patched layout, with scan
B1_EQ_LAYOUT ?= synth
B1_EQ_ARGS = $(if $(filter synth,$(B1_EQ_LAYOUT)),\
	EQ_NETLIST=$(B1_SYNTH_DIR)/mipgen.v EQ_DIR=$(B1_DIR)/eqcheck,\
	EQ_NETLIST=$(B1_FLOW_RESULTS)/$(B1_EQ_LAYOUT).v EQ_DIR=$(B1_DIR)/eqcheck-$(B1_EQ_LAYOUT) EQ_SCAN=1)

b1-equiv: $(B1_SYNTH_DIR)/mipgen.v
	$(MAKE) --no-print-directory equiv $(B1_EQ_ARGS) EQ_STAGES=$(B1_SYNTH_DIR)/stages EQ_RTL="$(B1_RTL)"

# layout: B0's flow, settings and hooks on B1's netlist (layout/b1.mk), anew on
# every layer, in build/b1/flow. The metal-only stages of release 1.5 (tools/b1_eco.mk) are no
# longer part of the build.
B1_FLOW_WORK    = $(abspath $(B1_DIR)/flow)
B1_FLOW_RESULTS = $(B1_FLOW_WORK)/results/asap7/mipgen/base
B1_NETLIST     ?= $(B1_SYNTH_DIR)/mipgen.v
B1_THREADS     ?= 8

B1_CONFIG      := layout/b1.mk

B1_FLOW_MAKE_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(B1_CONFIG)) \
	WORK_HOME=$(B1_FLOW_WORK) \
	NUM_CORES=$(B1_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(B1_NETLIST)) \
	SDC_FILE=$(abspath $(B0_FLOW_SDC)) \
	-o $(B1_FLOW_RESULTS)/1_2_yosys.v -o $(B1_FLOW_RESULTS)/1_2_yosys.sdc
B1_FLOW_MAKE = $(MAKE) $(B1_FLOW_MAKE_ARGS) OPENROAD_EXE=$(FLOW_PNR) CTS_ARGS="$(B0_CTS_ARGS)"

$(B1_FLOW_WORK)/flow.stamp: FORCE
	@scripts/stamp.sh $@ $(B0_FLOW_SOURCES) $(B1_CONFIG)

$(B1_FLOW_RESULTS)/1_2_yosys.v: $(B1_NETLIST) $(B1_FLOW_WORK)/flow.stamp
	mkdir -p $(@D)
	cp $< $@
	rm -f $(B1_FLOW_RESULTS)/1_synth.odb

$(B1_FLOW_RESULTS)/1_2_yosys.sdc: $(B0_FLOW_SDC) $(B0_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(B1_FLOW_RESULTS)/1_synth.odb

B1_FLOW_INPUTS = $(B1_FLOW_RESULTS)/1_2_yosys.v $(B1_FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: b1-floorplan b1-place b1-cts b1-route b1-finish b1-placed-def

b1-floorplan: $(B1_FLOW_INPUTS)
	$(B1_FLOW_MAKE) floorplan

b1-place: $(B1_FLOW_INPUTS)
	$(B1_FLOW_MAKE) place

b1-cts: $(B1_FLOW_INPUTS)
	$(B1_FLOW_MAKE) cts

b1-route: $(B1_FLOW_INPUTS)
	$(B1_FLOW_MAKE) route

b1-finish: $(B1_FLOW_INPUTS)
	$(B1_FLOW_MAKE) finish

B1_PLACED_DEF = $(B1_FLOW_RESULTS)/3_place.def
B1_PLACED_V   = $(B1_FLOW_RESULTS)/3_place.v

b1-placed-def: b1-place
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(B1_FLOW_RESULTS)/3_place.odb \
		$(B1_PLACED_DEF) $(B1_PLACED_V) > $(B1_FLOW_WORK)/write_placed_def.tcl
	$(FLOW_PNR) -exit $(B1_FLOW_WORK)/write_placed_def.tcl

# B1's project checks on its final layout, B0's set with B1's inputs: the
# eight-lane checks, the floorplan, the spares, the metal-revision ties and the
# clock arrival
B1_CHECK_DIR      ?= $(B1_DIR)/checks
B1_CHECK_DEF      ?= $(B1_FLOW_RESULTS)/6_final.def
B1_CHECK_NETLIST  ?= $(B1_FLOW_RESULTS)/6_final.v
B1_CHECK_SPEF     ?= build/signoff/mipgen_l8_b1/parasitics/SS.spef
B1_SIGNOFF_REPORT ?= build/signoff/mipgen_l8_b1/report.json
# B0's 51 grid clusters and 5 beside units, and the 16 that B1's placement adds for
# reach, one fewer than B0's
B1_SPARE_CLUSTERS ?= 72

B1_CHECK_VARS = CHECK_NETLIST=$(B1_CHECK_NETLIST) CHECK_SYNTH=$(B1_SYNTH_DIR)/mipgen.v CHECK_SDC=$(B0_SDC) \
	CHECK_SPEF=$(B1_CHECK_SPEF) CHECK_TB=$(B1_SRC)/tb CHECK_MODEL=$(B1_SRC)/model CHECK_CONFIG=$(B1_CONFIG) \
	CHECK_DIE_AREA_MAX=$(B0_DIE_AREA_MAX) CHECK_UTILIZATION_MAX=$(B0_UTILIZATION_MAX) \
	CHECK_SPARE_PREFIX=$(B0_SPARE_PREFIX) CHECK_SPARE_PITCH=$(B0_SPARE_PITCH) CHECK_SPARE_CLUSTERS=$(B1_SPARE_CLUSTERS) \
	CHECK_RTL=$(B1_SRC)/rtl/mipgen_apb_regs.v CHECK_SIGNOFF_REPORT=$(B1_SIGNOFF_REPORT) CHECK_DESIGN_NAME=mipgen_l8_b1

.PHONY: b1-checks b1-check-spares b1-check-metal-revision b1-check-arrival b1-check-floorplan
b1-checks: $(B1_SRC_DONE)
	$(b0_check_settings)
	$(MAKE) --no-print-directory checks CHECK_NAMES="$(CHECK_NAMES) floorplan spares metal-revision arrival" \
		CHECK_DEF=$(B1_CHECK_DEF) CHECK_DIR=$(B1_CHECK_DIR) $(B1_CHECK_VARS)

b1-check-spares b1-check-metal-revision b1-check-arrival: b1-check-%: $(B1_SRC_DONE)
	$(b0_check_settings)
	$(MAKE) --no-print-directory check-$* CHECK_DEF=$(B1_CHECK_DEF) $(B1_CHECK_VARS)

# on the placed layout, or on any DEF given in B1_FLOORPLAN_DEF
B1_FLOORPLAN_DEF ?= $(B1_PLACED_DEF)
b1-check-floorplan:
	$(b0_check_settings)
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(B1_FLOORPLAN_DEF) $(B1_CHECK_VARS)
