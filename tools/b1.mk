# Stepping B1 (mipgen_l8_b1): ECO 2 in metal only on B0's routed layout. Its
# sources are release 1.4's with the level's own patches; the patched RTL is
# synthesized by gatesyn as the reference for equivalence, and the layout is a
# scripted edit of B0's final DEF with laypnr, in folders under build/b1.
B1_DIR      := build/b1
B1_SRC      := $(B1_DIR)/src
B1_SRC_DONE := $(B1_SRC)/patches.txt
B1_DESIGN   := b1/mipgen_l8_b1.json
# release 1.4's patches in their order, then the level's own
B1_PATCHES  := $(B0_PATCHES) b1/rtl.patch b1/model.patch b1/tb.patch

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
