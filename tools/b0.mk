# Stepping B0 of the eight-lane level (mipgen_l8_b0): release 1.3's sources with
# the level's own patches, synthesized by gatesyn and laid out by laypnr in the
# stock flow with spare cells, in its own folders under build/b0.
B0_DIR      := build/b0
B0_SRC      := $(B0_DIR)/src
B0_SRC_DONE := $(B0_SRC)/patches.txt
B0_DESIGN   := b0/mipgen_l8_b0.json
B0_SDC      := constraints/mipgen_func.sdc
B0_FLOW_SDC := constraints/mipgen_flow.sdc
B0_CONFIG   := b0/config.mk
# release 1.3's patches in their order, then the level's own
B0_PATCHES  := $(L8_PATCHES) b0/rtl.patch b0/tb_cases.patch b0/tb_id.patch

B0_SYNTH_DIR := $(B0_DIR)/synth
B0_RTL := $(call design_files,$(B0_DESIGN))

build/stamps/b0-src.stamp: FORCE
	@scripts/stamp.sh $@ $(sort $(shell find rtl model tb -type f)) $(B0_PATCHES) scripts/level_src.sh

$(B0_SRC_DONE): build/stamps/b0-src.stamp
	scripts/level_src.sh $(B0_SRC) $(B0_PATCHES) || { rm -rf $(B0_SRC); exit 1; }
	printf '%s\n' $(B0_PATCHES) > $@

.PHONY: b0-src b0-synth b0-equiv
b0-src: $(B0_SRC_DONE)
	@echo "b0-src: $(B0_SRC) from rtl/, model/, tb/ and $$(paste -s -d ' ' $(B0_SRC_DONE))"

b0-synth: $(B0_SYNTH_DIR)/mipgen.v $(B0_SYNTH_DIR)/mipgen.sdc

$(eval $(call synth_level,$(B0_SYNTH_DIR),$(B0_DESIGN),$(B0_RTL),build/stamps/b0-synth.stamp,$(B0_SRC_DONE),$(B0_SDC)))

# layout
B0_FLOW_WORK    = $(abspath $(B0_DIR)/flow)
B0_FLOW_RESULTS = $(B0_FLOW_WORK)/results/asap7/mipgen/base
B0_NETLIST     ?= $(B0_SYNTH_DIR)/mipgen.v
B0_THREADS     ?= 8
B0_CTS_ARGS    ?= $(FLOW_CTS_ARGS)

B0_FLOW_MAKE_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(B0_CONFIG)) \
	WORK_HOME=$(B0_FLOW_WORK) \
	NUM_CORES=$(B0_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(B0_NETLIST)) \
	SDC_FILE=$(abspath $(B0_FLOW_SDC)) \
	-o $(B0_FLOW_RESULTS)/1_2_yosys.v -o $(B0_FLOW_RESULTS)/1_2_yosys.sdc
B0_FLOW_MAKE = $(MAKE) $(B0_FLOW_MAKE_ARGS) OPENROAD_EXE=$(FLOW_PNR) CTS_ARGS="$(B0_CTS_ARGS)"

B0_FLOW_SOURCES = $(filter-out flow/views_%,$(wildcard flow/*.tcl)) flow/config.mk $(L8_CONFIG) $(B0_CONFIG) \
	$(wildcard b0/*.tcl) grade1250/floorplan.tcl tools/b0.mk $(B0_FLOW_SDC) $(B0_SDC)

$(B0_FLOW_WORK)/flow.stamp: FORCE
	@scripts/stamp.sh $@ $(B0_FLOW_SOURCES)

$(B0_FLOW_RESULTS)/1_2_yosys.v: $(B0_NETLIST) $(B0_FLOW_WORK)/flow.stamp
	mkdir -p $(@D)
	cp $< $@
	rm -f $(B0_FLOW_RESULTS)/1_synth.odb

$(B0_FLOW_RESULTS)/1_2_yosys.sdc: $(B0_FLOW_SDC) $(B0_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(B0_FLOW_RESULTS)/1_synth.odb

B0_FLOW_INPUTS = $(B0_FLOW_RESULTS)/1_2_yosys.v $(B0_FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: b0-floorplan b0-place b0-cts b0-route b0-finish b0-placed-def

b0-floorplan: $(B0_FLOW_INPUTS)
	$(B0_FLOW_MAKE) floorplan

b0-place: $(B0_FLOW_INPUTS)
	$(B0_FLOW_MAKE) place

b0-cts: $(B0_FLOW_INPUTS)
	$(B0_FLOW_MAKE) cts

b0-route: $(B0_FLOW_INPUTS)
	$(B0_FLOW_MAKE) route

b0-finish: $(B0_FLOW_INPUTS)
	$(B0_FLOW_MAKE) finish

b0-placed-def: b0-place
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(B0_FLOW_RESULTS)/3_place.odb \
		$(B0_FLOW_RESULTS)/3_place.def $(B0_FLOW_RESULTS)/3_place.v > $(B0_FLOW_WORK)/write_placed_def.tcl
	$(FLOW_PNR) -exit $(B0_FLOW_WORK)/write_placed_def.tcl

# its synthesized netlist against its patched RTL, or with B0_EQ_LAYOUT set to a
# stage of its flow that stage's netlist, with scan
B0_EQ_LAYOUT ?= synth
B0_EQ_ARGS = $(if $(filter synth,$(B0_EQ_LAYOUT)),\
	EQ_NETLIST=$(B0_SYNTH_DIR)/mipgen.v EQ_DIR=$(B0_DIR)/eqcheck,\
	EQ_NETLIST=$(B0_FLOW_RESULTS)/$(B0_EQ_LAYOUT).v EQ_DIR=$(B0_DIR)/eqcheck-$(B0_EQ_LAYOUT) EQ_SCAN=1)

b0-equiv: $(B0_SYNTH_DIR)/mipgen.v
	$(MAKE) --no-print-directory equiv $(B0_EQ_ARGS) EQ_STAGES=$(B0_SYNTH_DIR)/stages EQ_RTL="$(B0_RTL)"

# ECO 2 trial: format code 3 as RGBA8 UNORM and metal revision 0x01, made in
# metal on a scratch copy of B0's routed database. Its patched RTL is
# synthesized here as the reference for equivalence.
B0_ECO2_DIR       := $(B0_DIR)/eco2
B0_ECO2_SRC       := $(B0_ECO2_DIR)/src
B0_ECO2_SRC_DONE  := $(B0_ECO2_SRC)/patches.txt
B0_ECO2_DESIGN    := b0/eco2/mipgen_l8_b0_eco2.json
B0_ECO2_PATCHES   := $(B0_PATCHES) $(sort $(wildcard b0/eco2/*.patch))
B0_ECO2_SYNTH_DIR := $(B0_ECO2_DIR)/synth
B0_ECO2_RTL       := $(call design_files,$(B0_ECO2_DESIGN))

build/stamps/b0-eco2-src.stamp: FORCE
	@scripts/stamp.sh $@ $(sort $(shell find rtl model tb -type f)) $(B0_ECO2_PATCHES) scripts/level_src.sh

$(B0_ECO2_SRC_DONE): build/stamps/b0-eco2-src.stamp
	scripts/level_src.sh $(B0_ECO2_SRC) $(B0_ECO2_PATCHES) || { rm -rf $(B0_ECO2_SRC); exit 1; }
	printf '%s\n' $(B0_ECO2_PATCHES) > $@

.PHONY: b0-eco2-src b0-eco2-synth
b0-eco2-src: $(B0_ECO2_SRC_DONE)

b0-eco2-synth: $(B0_ECO2_SYNTH_DIR)/mipgen.v

$(eval $(call synth_level,$(B0_ECO2_SYNTH_DIR),$(B0_ECO2_DESIGN),$(B0_ECO2_RTL),build/stamps/b0-eco2-synth.stamp,$(B0_ECO2_SRC_DONE),$(B0_SDC)))
