# ECO 2 trial on stepping B0, metal only, on copies under build/b0/eco2; B0's own
# flow folder is only read
B0_ECO2_WORK    = $(abspath $(B0_ECO2_DIR)/flow)
B0_ECO2_RESULTS = $(B0_ECO2_WORK)/results/asap7/mipgen/base
B0_ECO2_THREADS ?= 4
B0_ECO2_TOP_LAYER ?= M4
B0_ECO2_LAYERS  ?= M1,M2,M3,M4
B0_ECO2_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
B0_ECO2_CONFIG  := b0/eco2/mipgen_l8_b0_eco2.toml

B0_ECO2_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(B0_CONFIG)) \
	WORK_HOME=$(B0_ECO2_WORK) \
	NUM_CORES=$(B0_ECO2_THREADS) \
	OPENROAD_EXE=$(FLOW_PNR) \
	MIPGEN_ECO2_TOP_LAYER=$(B0_ECO2_TOP_LAYER)

# a stage is one laypnr script in the stock flow's environment; it has failed
# when its DEF is missing
define b0_eco2_stage
$(B0_ECO2_WORK)/$(1).stamp: FORCE
	@scripts/stamp.sh $$@ b0/eco2/$(2)

$(B0_ECO2_RESULTS)/$(1).def: $(B0_ECO2_RESULTS)/$(3).def $(B0_ECO2_WORK)/$(1).stamp
	rm -f $$@
	$(B0_ECO2_FLOW_MAKE) run RUN_SCRIPT=$(abspath b0/eco2/$(2)) RUN_LOG_NAME_STEM=$(1) \
		> $(B0_ECO2_WORK)/$(1).log 2>&1
	@grep -E '^\[(ERROR|WARNING FLW)|FLW-11' $(B0_ECO2_WORK)/$(1).log || true
	@test -f $$@ || { tail -n 30 $(B0_ECO2_WORK)/$(1).log; exit 1; }
endef

# B0's final layout is only read; a new one restarts the trial
$(B0_ECO2_WORK)/start.stamp: FORCE
	@scripts/stamp.sh $@ $(B0_FLOW_RESULTS)/6_final.def

$(B0_ECO2_RESULTS)/eco2_0_start.def: $(B0_ECO2_WORK)/start.stamp
	mkdir -p $(@D)
	cp $(B0_FLOW_RESULTS)/6_final.def $@

$(B0_ECO2_WORK)/splice.stamp: FORCE
	@scripts/stamp.sh $@ scripts/def_splice.py

B0_ECO2_SPLICE = python3 scripts/def_splice.py
B0_ECO2_LISTS  = --nets $(B0_ECO2_RESULTS)/eco2_nets.txt --lef $(B0_ECO2_TECH_LEF) --layers $(B0_ECO2_LAYERS)

$(eval $(call b0_eco2_stage,eco2_1_edit,edit.tcl,eco2_0_start))

# extended nets lose the branches to the pins they gave up
$(B0_ECO2_RESULTS)/eco2_1_pruned.def: $(B0_ECO2_RESULTS)/eco2_1_edit.def $(B0_ECO2_WORK)/splice.stamp
	rm -f $@
	$(B0_ECO2_SPLICE) prune --def $< --pins $(B0_ECO2_RESULTS)/eco2_pins.txt $(B0_ECO2_LISTS) \
		--anchors $(B0_ECO2_RESULTS)/eco2_anchors.txt --out $@.tmp
	mv $@.tmp $@

$(eval $(call b0_eco2_stage,eco2_2_scratch,route.tcl,eco2_1_pruned))

$(B0_ECO2_RESULTS)/6_final.def: $(B0_ECO2_RESULTS)/eco2_2_scratch.def $(B0_ECO2_WORK)/splice.stamp
	rm -f $@
	$(B0_ECO2_SPLICE) splice --base $(B0_ECO2_RESULTS)/eco2_0_start.def \
		--pruned $(B0_ECO2_RESULTS)/eco2_1_pruned.def --scratch $< $(B0_ECO2_LISTS) \
		--box $(B0_ECO2_RESULTS)/eco2_box.txt --out $@.tmp
	mv $@.tmp $@

# openroad's rule check around the changed nets, on B0 and on the patched DEF:
# the patch may add no violation
B0_ECO2_OPENROAD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(B0_CONFIG)) WORK_HOME=$(B0_ECO2_WORK) NUM_CORES=$(B0_ECO2_THREADS) \
	OPENROAD_EXE=$(shell command -v $(FLOW_OPENROAD)) run
B0_ECO2_CHECK = $(B0_ECO2_OPENROAD) RUN_SCRIPT=$(abspath b0/eco2/drc.tcl)

$(B0_ECO2_WORK)/drc_b0.rpt: $(B0_ECO2_RESULTS)/6_final.def b0/eco2/drc.tcl
	rm -f $@
	$(B0_ECO2_CHECK) RUN_LOG_NAME_STEM=drc_b0 MIPGEN_ECO2_CHECK_DEF=$(B0_ECO2_RESULTS)/eco2_0_start.def \
		MIPGEN_ECO2_CHECK_REPORT=$@ > $(B0_ECO2_WORK)/drc_b0.log 2>&1
	@test -f $@ || { tail -n 30 $(B0_ECO2_WORK)/drc_b0.log; exit 1; }

$(B0_ECO2_WORK)/drc_eco2.rpt: $(B0_ECO2_RESULTS)/6_final.def b0/eco2/drc.tcl
	rm -f $@
	$(B0_ECO2_CHECK) RUN_LOG_NAME_STEM=drc_eco2 MIPGEN_ECO2_CHECK_DEF=$< \
		MIPGEN_ECO2_CHECK_REPORT=$@ > $(B0_ECO2_WORK)/drc_eco2.log 2>&1
	@test -f $@ || { tail -n 30 $(B0_ECO2_WORK)/drc_eco2.log; exit 1; }

# the patched netlist, for the scan chains: they must be B0's, since the
# equivalence check holds scan_en at 0 and never sees a broken chain
$(B0_ECO2_RESULTS)/6_final.v: $(B0_ECO2_RESULTS)/6_final.def b0/eco2/netlist.tcl
	rm -f $@
	$(B0_ECO2_FLOW_MAKE) run RUN_SCRIPT=$(abspath b0/eco2/netlist.tcl) RUN_LOG_NAME_STEM=eco2_3_netlist \
		> $(B0_ECO2_WORK)/eco2_3_netlist.log 2>&1
	@test -f $@ || { tail -n 30 $(B0_ECO2_WORK)/eco2_3_netlist.log; exit 1; }

B0_ECO2_CHAINS = CHECK_SPARE_PREFIX=spare_ python3 scripts/scan_chains.py

$(B0_ECO2_WORK)/chains_b0.svh: $(B0_ECO2_RESULTS)/eco2_0_start.def
	$(B0_ECO2_CHAINS) $(B0_FLOW_RESULTS)/6_final.v $@ > $(B0_ECO2_WORK)/chains_b0.log || { tail -n 5 $(B0_ECO2_WORK)/chains_b0.log; exit 1; }

$(B0_ECO2_WORK)/chains_eco2.svh: $(B0_ECO2_RESULTS)/6_final.v
	$(B0_ECO2_CHAINS) $< $@ > $(B0_ECO2_WORK)/chains_eco2.log || { tail -n 5 $(B0_ECO2_WORK)/chains_eco2.log; exit 1; }

# Slack through the pins that read the head_format bits, on B0 and on the
# patch, with the parasitics that sign-off extracted for each
# (make b0-eco2-b0-slack and b0-eco2-slack first).
define b0_eco2_paths
$(B0_ECO2_WORK)/paths_$(1)_$(2).txt: $(3) $(4)/parasitics/$(2).spef b0/eco2/paths.tcl $(B0_ECO2_RESULTS)/eco2_1_edit.def
	rm -f $$@
	$(B0_ECO2_OPENROAD) RUN_SCRIPT=$(abspath b0/eco2/paths.tcl) RUN_LOG_NAME_STEM=paths_$(1)_$(2) \
		MIPGEN_ECO2_CORNER=$(5) MIPGEN_ECO2_CHECK_DEF=$(abspath $(3)) MIPGEN_ECO2_SPEF=$(abspath $(4))/parasitics/$(2).spef \
		MIPGEN_ECO2_SDC=$(abspath $(B0_SDC)) MIPGEN_ECO2_PATHS=$$@ > $(B0_ECO2_WORK)/paths_$(1)_$(2).log 2>&1
	@test -s $$@ || { tail -n 30 $(B0_ECO2_WORK)/paths_$(1)_$(2).log; exit 1; }
endef

$(B0_ECO2_DIR)/signoff-%.spef:
	@echo "FAIL $@ is missing: run the sign-off timing of B0 and of the trial first"; exit 1

$(eval $(call b0_eco2_paths,b0,SS,$(B0_ECO2_RESULTS)/eco2_0_start.def,$(B0_ECO2_DIR)/signoff-b0-slack,SLOW))
$(eval $(call b0_eco2_paths,b0,FF,$(B0_ECO2_RESULTS)/eco2_0_start.def,$(B0_ECO2_DIR)/signoff-b0-slack,FAST))
$(eval $(call b0_eco2_paths,eco2,SS,$(B0_ECO2_RESULTS)/6_final.def,$(B0_ECO2_DIR)/signoff-slack,SLOW))
$(eval $(call b0_eco2_paths,eco2,FF,$(B0_ECO2_RESULTS)/6_final.def,$(B0_ECO2_DIR)/signoff-slack,FAST))

B0_ECO2_PATHS = $(foreach design,b0 eco2,$(foreach corner,SS FF,$(B0_ECO2_WORK)/paths_$(design)_$(corner).txt))

# the stock flow's stream-out, on the patched DEF in the trial's results
$(B0_ECO2_RESULTS)/6_final.gds: $(B0_ECO2_RESULTS)/6_final.def
	$(B0_ECO2_FLOW_MAKE) do-gds > $(B0_ECO2_WORK)/6_gds.log 2>&1 || { tail -n 30 $(B0_ECO2_WORK)/6_gds.log; exit 1; }

.PHONY: b0-eco2-edit b0-eco2-route b0-eco2-splice b0-eco2-drc b0-eco2-chains b0-eco2-gds b0-eco2 b0-eco2-paths \
	b0-eco2-frozen b0-eco2-slack b0-eco2-b0-slack b0-eco2-selftest
b0-eco2-edit: $(B0_ECO2_RESULTS)/eco2_1_edit.def
b0-eco2-route: $(B0_ECO2_RESULTS)/eco2_2_scratch.def
b0-eco2-splice: $(B0_ECO2_RESULTS)/6_final.def
b0-eco2-gds: $(B0_ECO2_RESULTS)/6_final.gds
b0-eco2: b0-eco2-drc b0-eco2-chains b0-eco2-gds

b0-eco2-chains: $(B0_ECO2_WORK)/chains_b0.svh $(B0_ECO2_WORK)/chains_eco2.svh
	@tail -n +2 $(B0_ECO2_WORK)/chains_b0.svh > $(B0_ECO2_WORK)/chains_b0.txt
	@tail -n +2 $(B0_ECO2_WORK)/chains_eco2.svh > $(B0_ECO2_WORK)/chains_eco2.txt
	@cmp -s $(B0_ECO2_WORK)/chains_b0.txt $(B0_ECO2_WORK)/chains_eco2.txt || { \
		echo "FAIL scan chains differ from B0's"; diff $(B0_ECO2_WORK)/chains_b0.txt $(B0_ECO2_WORK)/chains_eco2.txt; exit 1; }
	@echo "scan chains: $$(tail -n 1 $(B0_ECO2_WORK)/chains_eco2.log), lengths and polarities as B0's"

b0-eco2-drc: $(B0_ECO2_WORK)/drc_b0.rpt $(B0_ECO2_WORK)/drc_eco2.rpt
	$(B0_ECO2_SPLICE) drc --base $(B0_ECO2_WORK)/drc_b0.rpt --patched $(B0_ECO2_WORK)/drc_eco2.rpt

# sign-off of the trial, each group of checks in its own folder
b0-eco2-frozen: $(B0_ECO2_RESULTS)/6_final.def $(B0_ECO2_SYNTH_DIR)/mipgen.v
	signoff run $(B0_ECO2_CONFIG) --only equiv,frozen -j 4 --out $(B0_ECO2_DIR)/signoff-frozen

b0-eco2-slack: $(B0_ECO2_RESULTS)/6_final.def
	signoff run $(B0_ECO2_CONFIG) --only parasitics,slack -j 4 --out $(B0_ECO2_DIR)/signoff-slack

# B0 itself, timed the same way for comparison
b0-eco2-b0-slack:
	signoff run signoff/mipgen_l8_b0.toml --only parasitics,slack -j 4 --out $(B0_ECO2_DIR)/signoff-b0-slack

b0-eco2-paths: $(B0_ECO2_PATHS)
	@cat $^

# Self-test. The trial runs again with M3 as its top layer, so that nets reaching
# M4 keep their wiring and get new branches, which must pass the rule check
# too. Then each check must refuse a faulty copy, for the reason given: the
# changed nets raised to M5, a held net with a connection lost, a cell moved,
# a kept pin that the wiring misses, one violation more than B0, and a scan
# input moved to a new net.
B0_ECO2_SELFTEST = $(B0_ECO2_DIR)/selftest
B0_ECO2_M3 = $(abspath $(B0_ECO2_SELFTEST))/m3/flow/results/asap7/mipgen/base
# this file is named again unless the Makefile already includes it
B0_ECO2_MAKEFILES = -f Makefile $(if $(shell grep -l b0_eco2.mk Makefile),,-f tools/b0_eco2.mk)

define b0_eco2_refused
	@if $(B0_ECO2_SPLICE) $(2) > $(B0_ECO2_SELFTEST)/$(1).log 2>&1; then \
		echo "FAIL selftest $(1): a faulty copy passed"; exit 1; fi
	@grep -q '$(3)' $(B0_ECO2_SELFTEST)/$(1).log || { echo "FAIL selftest $(1): refused for another reason"; \
		cat $(B0_ECO2_SELFTEST)/$(1).log; exit 1; }
	@echo "ok   selftest $(1): $$(grep FAIL $(B0_ECO2_SELFTEST)/$(1).log)"
endef

B0_ECO2_SELFTEST_SPLICE = splice --base $(B0_ECO2_RESULTS)/eco2_0_start.def --pruned $(B0_ECO2_RESULTS)/eco2_1_pruned.def \
	$(B0_ECO2_LISTS) --box $(B0_ECO2_SELFTEST)/box.txt --out $(B0_ECO2_SELFTEST)/patched.def --scratch $(B0_ECO2_SELFTEST)

b0-eco2-selftest: $(B0_ECO2_RESULTS)/eco2_2_scratch.def $(B0_ECO2_WORK)/drc_b0.rpt $(B0_ECO2_WORK)/drc_eco2.rpt \
		$(B0_ECO2_RESULTS)/6_final.v
	mkdir -p $(B0_ECO2_SELFTEST)
	$(MAKE) --no-print-directory $(B0_ECO2_MAKEFILES) B0_ECO2_WORK=$(abspath $(B0_ECO2_SELFTEST))/m3/flow \
		B0_ECO2_TOP_LAYER=M3 B0_ECO2_LAYERS=M1,M2,M3 b0-eco2-drc
	@grep -q extend $(B0_ECO2_M3)/eco2_nets.txt || { echo "FAIL selftest m3: no net was extended"; exit 1; }
	@echo "ok   selftest m3: $$(grep -c extend $(B0_ECO2_M3)/eco2_nets.txt) nets extended, rule check as B0's"
	sed -E '/^NETS /,/^END NETS/ s/^( +(\+ ROUTED|NEW)) M[234] (\( [^)]*\) \( )/\1 M5 \3/' $< > $(B0_ECO2_SELFTEST)/raised.def
	awk '/^NETS / { nets = 1 } nets && !done && /^    - [^ ]+ \( [^()]* \) \( / { sub(/\( [^()]* \) /, ""); done = 1 } { print }' \
		$< > $(B0_ECO2_SELFTEST)/held_rewired.def
	awk '/^COMPONENTS / { cells = 1 } cells && !done && /\+ PLACED \( [0-9]+ / { \
		match($$0, /\+ PLACED \( [0-9]+ /); x = substr($$0, RSTART + 11, RLENGTH - 12) + 54; \
		$$0 = substr($$0, 1, RSTART + 10) x substr($$0, RSTART + RLENGTH - 1); done = 1 } { print }' \
		$< > $(B0_ECO2_SELFTEST)/cell_moved.def
	awk '$$2 == "keep" { for (i = 6; i <= NF; i += 5) { $$i += 100000; $$(i + 2) += 100000 } } { print }' \
		$(B0_ECO2_M3)/eco2_pins.txt > $(B0_ECO2_SELFTEST)/pin_missed.txt
	cp $(B0_ECO2_WORK)/drc_eco2.rpt $(B0_ECO2_SELFTEST)/drc_more.rpt
	printf 'violation type: Short\n\tsrcs: net:%s net:VSS\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n' \
		$$(awk 'NR == 1 { print $$1 }' $(B0_ECO2_RESULTS)/eco2_nets.txt) >> $(B0_ECO2_SELFTEST)/drc_more.rpt
	$(call b0_eco2_refused,raised,$(B0_ECO2_SELFTEST_SPLICE)/raised.def,outside $(B0_ECO2_LAYERS))
	$(call b0_eco2_refused,held_rewired,$(B0_ECO2_SELFTEST_SPLICE)/held_rewired.def,is not listed but its connections changed)
	$(call b0_eco2_refused,cell_moved,$(B0_ECO2_SELFTEST_SPLICE)/cell_moved.def,header differs)
	$(call b0_eco2_refused,pin_missed,prune --def $(B0_ECO2_M3)/eco2_1_edit.def --pins $(B0_ECO2_SELFTEST)/pin_missed.txt \
		--nets $(B0_ECO2_M3)/eco2_nets.txt --lef $(B0_ECO2_TECH_LEF) --layers M1$(comma)M2$(comma)M3 \
		--anchors $(B0_ECO2_SELFTEST)/anchors.txt --out $(B0_ECO2_SELFTEST)/pruned.def,does not reach its pin)
	$(call b0_eco2_refused,drc_more,drc --base $(B0_ECO2_WORK)/drc_b0.rpt --patched $(B0_ECO2_SELFTEST)/drc_more.rpt,violations that B0 does not have)
	awk '/^ *SDFH/ { spare = ($$2 ~ /^spare_/) } !done && !spare && /\.SI\(/ { \
		sub(/\.SI\([^)]*\)/, ".SI(eco2_admit_bit_0_n)"); done = 1 } { print }' \
		$(B0_ECO2_RESULTS)/6_final.v > $(B0_ECO2_SELFTEST)/scan_moved.v
	@if $(B0_ECO2_CHAINS) $(B0_ECO2_SELFTEST)/scan_moved.v $(B0_ECO2_SELFTEST)/scan_moved.svh \
		> $(B0_ECO2_SELFTEST)/scan_moved.log 2>&1; then echo "FAIL selftest scan_moved: a faulty copy passed"; exit 1; fi
	@grep -q 'forks or stops' $(B0_ECO2_SELFTEST)/scan_moved.log || { echo "FAIL selftest scan_moved: refused for another reason"; \
		tail -n 5 $(B0_ECO2_SELFTEST)/scan_moved.log; exit 1; }
	@echo "ok   selftest scan_moved: $$(grep -m 1 FAIL $(B0_ECO2_SELFTEST)/scan_moved.log)"
