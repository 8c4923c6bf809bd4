# synthesis with gatesyn into build/synth

SYNTH_DIR := build/synth
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC := constraints/mipgen_func.sdc
SYNTH_FLAVORS ?= LVT SLVT

.PHONY: synth synth-clean FORCE
FORCE:

synth: $(SYNTH_DIR)/mipgen.v $(SYNTH_DIR)/mipgen.sdc

# redone when the content of its inputs changes, not their dates
SYNTH_INPUTS := tools/synth.tcl design.json $(SYNTH_RTL) $(SYNTH_SDC)

build/stamps/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(SYNTH_INPUTS)

$(SYNTH_DIR)/mipgen.v: build/stamps/synth.stamp
	mkdir -p $(SYNTH_DIR)
	SYNTH_FLAVORS="$(SYNTH_FLAVORS)" gatesyn --run-record $(SYNTH_DIR)/run.json \
		tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/counts.txt

$(SYNTH_DIR)/mipgen.sdc: build/stamps/synth.stamp
	mkdir -p $(SYNTH_DIR)
	cp $(SYNTH_SDC) $@

synth-clean:
	rm -rf $(SYNTH_DIR)
