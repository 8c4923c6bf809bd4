# synthesis with gatesyn, one set of rules a level: release 1.0 from design.json
# into build/synth, ECO 1 from its design description into build/eco1/synth

SYNTH_SDC := constraints/mipgen_func.sdc
SYNTH_FLAVORS ?= LVT SLVT

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

SYNTH_DIR := build/synth
SYNTH_DESIGN := design.json
SYNTH_RTL := $(call design_files,$(SYNTH_DESIGN))

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL := $(call design_files,$(ECO_DESIGN))

.PHONY: synth eco-synth synth-clean FORCE
FORCE:

synth: $(SYNTH_DIR)/mipgen.v $(SYNTH_DIR)/mipgen.sdc

eco-synth: $(ECO_SYNTH_DIR)/mipgen.v $(ECO_SYNTH_DIR)/mipgen.sdc

# arguments: output folder, design description, its RTL files, stamp, what
# must be made before the stamp can read the RTL, and the constraints if not
# mipgen's
# A level is redone when the content of its inputs changes, not their dates.
define synth_level
$(4): FORCE $(5)
	@scripts/stamp.sh $$@ tools/synth.tcl $(2) $(3) $(or $(6),$(SYNTH_SDC))

$(1)/mipgen.v: $(4)
	mkdir -p $(1)
	SYNTH_FLAVORS="$$(SYNTH_FLAVORS)" gatesyn --run-record $(1)/run.json \
		tools/synth.tcl $(1) $(or $(6),$(SYNTH_SDC)) $(3) > $(1)/synth.log 2>&1 \
		|| { tail -n 30 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(1)/synth.log || true
	cat $(1)/counts.txt

$(1)/mipgen.sdc: $(4)
	mkdir -p $(1)
	cp $(or $(6),$(SYNTH_SDC)) $$@
endef

$(eval $(call synth_level,$(SYNTH_DIR),$(SYNTH_DESIGN),$(SYNTH_RTL),build/stamps/synth.stamp))
$(eval $(call synth_level,$(ECO_SYNTH_DIR),$(ECO_DESIGN),$(ECO_RTL),build/stamps/eco1-synth.stamp,$(ECO_SRC_DONE)))

synth-clean:
	rm -rf $(SYNTH_DIR)
