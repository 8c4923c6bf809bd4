# The eight-lane derivative (mipgen_l8): release 1.1's function with the level's
# own patches, synthesized by gatesyn and laid out by laypnr in the stock flow,
# in its own folders under build/l8.
L8_DIR      := build/l8
L8_SRC      := $(L8_DIR)/src
L8_SRC_DONE := $(L8_SRC)/patches.txt
L8_DESIGN   := l8/mipgen_l8.json
L8_SDC      := constraints/mipgen_func.sdc
L8_FLOW_SDC := constraints/mipgen_flow.sdc
L8_CONFIG   := l8/config.mk
# ECO 1's patches first, in name order, then the level's own
L8_PATCHES  := $(sort $(wildcard eco/*.patch)) l8/rtl.patch $(wildcard l8/tb.patch)

L8_SYNTH_DIR := $(L8_DIR)/synth
L8_RTL := $(call design_files,$(L8_DESIGN))

build/stamps/l8-src.stamp: FORCE
	@scripts/stamp.sh $@ $(sort $(shell find rtl model tb -type f)) $(L8_PATCHES) scripts/level_src.sh

$(L8_SRC_DONE): build/stamps/l8-src.stamp
	scripts/level_src.sh $(L8_SRC) $(L8_PATCHES) || { rm -rf $(L8_SRC); exit 1; }
	printf '%s\n' $(L8_PATCHES) > $@

.PHONY: l8-src l8-synth l8-equiv
l8-src: $(L8_SRC_DONE)
	@echo "l8-src: $(L8_SRC) from rtl/, model/, tb/ and $$(paste -s -d ' ' $(L8_SRC_DONE))"

l8-synth: $(L8_SYNTH_DIR)/mipgen.v $(L8_SYNTH_DIR)/mipgen.sdc

$(eval $(call synth_level,$(L8_SYNTH_DIR),$(L8_DESIGN),$(L8_RTL),build/stamps/l8-synth.stamp,$(L8_SRC_DONE),$(L8_SDC)))

# layout
L8_FLOW_WORK    = $(abspath $(L8_DIR)/flow)
L8_FLOW_RESULTS = $(L8_FLOW_WORK)/results/asap7/mipgen/base
L8_NETLIST     ?= $(L8_SYNTH_DIR)/mipgen.v
L8_THREADS     ?= 8
L8_CTS_ARGS    ?= $(FLOW_CTS_ARGS)

L8_FLOW_MAKE_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(L8_CONFIG)) \
	WORK_HOME=$(L8_FLOW_WORK) \
	NUM_CORES=$(L8_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(L8_NETLIST)) \
	SDC_FILE=$(abspath $(L8_FLOW_SDC)) \
	-o $(L8_FLOW_RESULTS)/1_2_yosys.v -o $(L8_FLOW_RESULTS)/1_2_yosys.sdc
L8_FLOW_MAKE = $(MAKE) $(L8_FLOW_MAKE_ARGS) OPENROAD_EXE=$(FLOW_PNR) CTS_ARGS="$(L8_CTS_ARGS)"

L8_FLOW_SOURCES = $(filter-out flow/views_%,$(wildcard flow/*.tcl)) flow/config.mk $(L8_CONFIG) \
	$(wildcard l8/*.tcl) grade1250/floorplan.tcl tools/l8.mk $(L8_FLOW_SDC) $(L8_SDC)

$(L8_FLOW_WORK)/flow.stamp: FORCE
	@scripts/stamp.sh $@ $(L8_FLOW_SOURCES)

$(L8_FLOW_RESULTS)/1_2_yosys.v: $(L8_NETLIST) $(L8_FLOW_WORK)/flow.stamp
	mkdir -p $(@D)
	cp $< $@
	rm -f $(L8_FLOW_RESULTS)/1_synth.odb

$(L8_FLOW_RESULTS)/1_2_yosys.sdc: $(L8_FLOW_SDC) $(L8_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(L8_FLOW_RESULTS)/1_synth.odb

L8_FLOW_INPUTS = $(L8_FLOW_RESULTS)/1_2_yosys.v $(L8_FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: l8-floorplan l8-place l8-cts l8-route l8-finish l8-placed-def

l8-floorplan: $(L8_FLOW_INPUTS)
	$(L8_FLOW_MAKE) floorplan

l8-place: $(L8_FLOW_INPUTS)
	$(L8_FLOW_MAKE) place

l8-cts: $(L8_FLOW_INPUTS)
	$(L8_FLOW_MAKE) cts

l8-route: $(L8_FLOW_INPUTS)
	$(L8_FLOW_MAKE) route

l8-finish: $(L8_FLOW_INPUTS)
	$(L8_FLOW_MAKE) finish

l8-placed-def: l8-place
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(L8_FLOW_RESULTS)/3_place.odb \
		$(L8_FLOW_RESULTS)/3_place.def $(L8_FLOW_RESULTS)/3_place.v > $(L8_FLOW_WORK)/write_placed_def.tcl
	$(FLOW_PNR) -exit $(L8_FLOW_WORK)/write_placed_def.tcl

# its synthesized netlist against its patched RTL, or with L8_EQ_LAYOUT set to a
# stage of its flow that stage's netlist, with scan
L8_EQ_LAYOUT ?= synth
L8_EQ_ARGS = $(if $(filter synth,$(L8_EQ_LAYOUT)),\
	EQ_NETLIST=$(L8_SYNTH_DIR)/mipgen.v EQ_DIR=$(L8_DIR)/eqcheck,\
	EQ_NETLIST=$(L8_FLOW_RESULTS)/$(L8_EQ_LAYOUT).v EQ_DIR=$(L8_DIR)/eqcheck-$(L8_EQ_LAYOUT) EQ_SCAN=1)

l8-equiv: $(L8_SYNTH_DIR)/mipgen.v
	$(MAKE) --no-print-directory equiv $(L8_EQ_ARGS) EQ_STAGES=$(L8_SYNTH_DIR)/stages EQ_RTL="$(L8_RTL)"

# The bench on a copy of the level whose shared-lane texels and end markers reach
# the staging writer 47 cycles late (tests/cases/l8_long_tail.patch). The tail of a
# tile that completes level 11 then grows from 25 to 72 cycles, past the ping-pong
# budget, and the target succeeds only if the bench fails there with both messages.
# The design description and sign-off configuration are copies made here, pointing
# at the copy's sources.
L8_LONG_TAIL_DIR     := $(L8_DIR)/long-tail
L8_LONG_TAIL_SRC     := $(L8_LONG_TAIL_DIR)/src
L8_LONG_TAIL_PATCHES := $(L8_PATCHES) tests/cases/l8_long_tail.patch
L8_LONG_TAIL_OUT     := $(L8_LONG_TAIL_DIR)/signoff-bench
L8_LONG_TAIL_LATENCY := BENCH FAIL .* sent its last beat [0-9]+ cycles after its last input beat, bound 128
L8_LONG_TAIL_STALL   := BENCH FAIL .* tile_tready low before beat [0-9]+ of target [0-9] x [0-9]+ y [0-9]+ with mip_tready high

.PHONY: l8-bench-long-tail
l8-bench-long-tail:
	scripts/level_src.sh $(L8_LONG_TAIL_SRC) $(L8_LONG_TAIL_PATCHES)
	sed 's#build/l8/src/#$(L8_LONG_TAIL_SRC)/#' $(L8_DESIGN) > $(L8_LONG_TAIL_DIR)/mipgen_l8.json
	sed 's#^design = .*#design = "$(L8_LONG_TAIL_DIR)/mipgen_l8.json"#' signoff/mipgen_l8.toml \
		> $(L8_LONG_TAIL_DIR)/mipgen_l8.toml
	@if signoff run $(L8_LONG_TAIL_DIR)/mipgen_l8.toml --only lock,design,bench -j 4 --out $(L8_LONG_TAIL_OUT) \
	    > $(L8_LONG_TAIL_DIR)/signoff.log 2>&1; then \
	  tail -n 5 $(L8_LONG_TAIL_DIR)/signoff.log; \
	  echo "l8-bench-long-tail: the bench passed on the long tail"; exit 1; \
	fi
	@grep -r -h -E -m 1 --include='run.*.log' '$(L8_LONG_TAIL_LATENCY)' $(L8_LONG_TAIL_OUT) || \
	  { echo "l8-bench-long-tail: no failure of the latency bound"; exit 1; }
	@grep -r -h -E -m 1 --include='run.*.log' '$(L8_LONG_TAIL_STALL)' $(L8_LONG_TAIL_OUT) || \
	  { echo "l8-bench-long-tail: no failure of tile_tready"; exit 1; }
	@echo "l8-bench-long-tail: the bench failed on the long tail, as it must"
