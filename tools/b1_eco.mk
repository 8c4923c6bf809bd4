# Stepping B1's layout: ECO 2 made in metal on B0's final DEF with laypnr, in the
# stock flow's environment under build/b1/flow. B0's own flow folder is only read.
B1_FLOW_WORK    = $(abspath $(B1_DIR)/flow)
B1_FLOW_RESULTS = $(B1_FLOW_WORK)/results/asap7/mipgen/base
B1_ECO_THREADS ?= 4
B1_TOP_LAYER   ?= M4
B1_LAYERS      ?= M1,M2,M3,M4
B1_NETS        ?= b1/nets.txt
B1_TECH_LEF     = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

B1_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(B0_CONFIG)) \
	WORK_HOME=$(B1_FLOW_WORK) \
	NUM_CORES=$(B1_ECO_THREADS) \
	OPENROAD_EXE=$(FLOW_PNR) \
	MIPGEN_ECO2_TOP_LAYER=$(B1_TOP_LAYER) \
	MIPGEN_ECO2_NETS=$(abspath $(B1_NETS))

# a stage is one laypnr script; it has failed when its output is missing
define b1_stage
$(B1_FLOW_WORK)/$(1).stamp: FORCE
	@scripts/stamp.sh $$@ b1/$(2) $(B1_NETS)

$(B1_FLOW_RESULTS)/$(1).def: $(B1_FLOW_RESULTS)/$(3).def $(B1_FLOW_WORK)/$(1).stamp
	rm -f $$@
	$$(B1_FLOW_MAKE) run RUN_SCRIPT=$(abspath b1/$(2)) RUN_LOG_NAME_STEM=$(1) \
		> $(B1_FLOW_WORK)/$(1).log 2>&1
	@grep -E '^\[(ERROR|WARNING FLW)|FLW-11' $(B1_FLOW_WORK)/$(1).log || true
	@test -f $$@ || { tail -n 30 $(B1_FLOW_WORK)/$(1).log; exit 1; }
endef

# B1 starts from B0 only as released: a rebuilt B0 that differs from its
# checksums stops here
$(B1_FLOW_WORK)/start.stamp: FORCE
	@scripts/stamp.sh $@ $(B0_FLOW_RESULTS)/6_final.def

$(B1_FLOW_RESULTS)/eco2_0_start.def: $(B1_FLOW_WORK)/start.stamp
	$(MAKE) --no-print-directory check-release-1.4
	mkdir -p $(@D)
	cp $(B0_FLOW_RESULTS)/6_final.def $@

$(B1_FLOW_WORK)/splice.stamp: FORCE
	@scripts/stamp.sh $@ scripts/def_splice.py

B1_SPLICE = python3 scripts/def_splice.py
B1_LISTS  = --nets $(B1_FLOW_RESULTS)/eco2_nets.txt --lef $(B1_TECH_LEF) --layers $(B1_LAYERS)

$(eval $(call b1_stage,eco2_1_edit,edit.tcl,eco2_0_start))

# extended nets lose the branches to the pins they gave up
$(B1_FLOW_RESULTS)/eco2_1_pruned.def: $(B1_FLOW_RESULTS)/eco2_1_edit.def $(B1_FLOW_WORK)/splice.stamp
	rm -f $@
	$(B1_SPLICE) prune --def $< --pins $(B1_FLOW_RESULTS)/eco2_pins.txt $(B1_LISTS) \
		--anchors $(B1_FLOW_RESULTS)/eco2_anchors.txt --out $@.tmp
	mv $@.tmp $@

$(eval $(call b1_stage,eco2_2_scratch,route.tcl,eco2_1_pruned))

$(B1_FLOW_RESULTS)/6_final.def: $(B1_FLOW_RESULTS)/eco2_2_scratch.def $(B1_FLOW_WORK)/splice.stamp
	rm -f $@
	$(B1_SPLICE) splice --base $(B1_FLOW_RESULTS)/eco2_0_start.def \
		--pruned $(B1_FLOW_RESULTS)/eco2_1_pruned.def --scratch $< $(B1_LISTS) \
		--box $(B1_FLOW_RESULTS)/eco2_box.txt --out $@.tmp
	mv $@.tmp $@

# the patched netlist and database, for the chains, the views and sign-off
$(B1_FLOW_RESULTS)/6_final.v $(B1_FLOW_RESULTS)/6_final.odb &: $(B1_FLOW_RESULTS)/6_final.def b1/netlist.tcl
	rm -f $(B1_FLOW_RESULTS)/6_final.v $(B1_FLOW_RESULTS)/6_final.odb
	$(B1_FLOW_MAKE) run RUN_SCRIPT=$(abspath b1/netlist.tcl) RUN_LOG_NAME_STEM=eco2_3_netlist \
		> $(B1_FLOW_WORK)/eco2_3_netlist.log 2>&1
	@test -f $(B1_FLOW_RESULTS)/6_final.v -a -f $(B1_FLOW_RESULTS)/6_final.odb || \
		{ tail -n 30 $(B1_FLOW_WORK)/eco2_3_netlist.log; exit 1; }

# the stock flow's stream-out of the patched DEF
$(B1_FLOW_RESULTS)/6_final.gds: $(B1_FLOW_RESULTS)/6_final.def
	$(B1_FLOW_MAKE) do-gds > $(B1_FLOW_WORK)/6_gds.log 2>&1 || { tail -n 30 $(B1_FLOW_WORK)/6_gds.log; exit 1; }

# openroad's rule check in the changed box, on B0 and on B1: B1 may add no marker
B1_OPENROAD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(B0_CONFIG)) WORK_HOME=$(B1_FLOW_WORK) NUM_CORES=$(B1_ECO_THREADS) \
	OPENROAD_EXE=$(shell command -v $(FLOW_OPENROAD)) run
B1_CHECK = $(B1_OPENROAD) RUN_SCRIPT=$(abspath b1/drc.tcl)

$(B1_FLOW_WORK)/drc_b0.rpt: $(B1_FLOW_RESULTS)/6_final.def b1/drc.tcl
	rm -f $@
	$(B1_CHECK) RUN_LOG_NAME_STEM=drc_b0 MIPGEN_ECO2_CHECK_DEF=$(B1_FLOW_RESULTS)/eco2_0_start.def \
		MIPGEN_ECO2_CHECK_REPORT=$@ > $(B1_FLOW_WORK)/drc_b0.log 2>&1
	@test -f $@ || { tail -n 30 $(B1_FLOW_WORK)/drc_b0.log; exit 1; }

$(B1_FLOW_WORK)/drc_b1.rpt: $(B1_FLOW_RESULTS)/6_final.def b1/drc.tcl
	rm -f $@
	$(B1_CHECK) RUN_LOG_NAME_STEM=drc_b1 MIPGEN_ECO2_CHECK_DEF=$< \
		MIPGEN_ECO2_CHECK_REPORT=$@ > $(B1_FLOW_WORK)/drc_b1.log 2>&1
	@test -f $@ || { tail -n 30 $(B1_FLOW_WORK)/drc_b1.log; exit 1; }

# the chains flop by flop, in order and polarity: equivalence holds scan_en at 0
# and never sees a broken chain
B1_CHAINS = CHECK_SPARE_PREFIX=spare_ python3 scripts/scan_chains.py

$(B1_FLOW_WORK)/chains_b0.svh: $(B1_FLOW_RESULTS)/eco2_0_start.def
	$(B1_CHAINS) $(B0_FLOW_RESULTS)/6_final.v $@ > $(B1_FLOW_WORK)/chains_b0.log || { tail -n 5 $(B1_FLOW_WORK)/chains_b0.log; exit 1; }

$(B1_FLOW_WORK)/chains_b1.svh: $(B1_FLOW_RESULTS)/6_final.v
	$(B1_CHAINS) $< $@ > $(B1_FLOW_WORK)/chains_b1.log || { tail -n 5 $(B1_FLOW_WORK)/chains_b1.log; exit 1; }

.PHONY: b1-edit b1-route b1-splice b1-finish b1-drc b1-chains b1-layout b1-eco-selftest
b1-edit: $(B1_FLOW_RESULTS)/eco2_1_edit.def
b1-route: $(B1_FLOW_RESULTS)/eco2_2_scratch.def
b1-splice: $(B1_FLOW_RESULTS)/6_final.def
b1-finish: $(B1_FLOW_RESULTS)/6_final.def $(B1_FLOW_RESULTS)/6_final.v $(B1_FLOW_RESULTS)/6_final.gds
b1-layout: b1-finish b1-drc b1-chains

b1-chains: $(B1_FLOW_WORK)/chains_b0.svh $(B1_FLOW_WORK)/chains_b1.svh
	@tail -n +2 $(B1_FLOW_WORK)/chains_b0.svh > $(B1_FLOW_WORK)/chains_b0.txt
	@tail -n +2 $(B1_FLOW_WORK)/chains_b1.svh > $(B1_FLOW_WORK)/chains_b1.txt
	@cmp -s $(B1_FLOW_WORK)/chains_b0.txt $(B1_FLOW_WORK)/chains_b1.txt || { \
		echo "FAIL scan chains differ from B0's"; diff $(B1_FLOW_WORK)/chains_b0.txt $(B1_FLOW_WORK)/chains_b1.txt; exit 1; }
	@echo "scan chains: $$(tail -n 1 $(B1_FLOW_WORK)/chains_b1.log), flop by flop as B0's"

b1-drc: $(B1_FLOW_WORK)/drc_b0.rpt $(B1_FLOW_WORK)/drc_b1.rpt
	$(B1_SPLICE) drc --base $(B1_FLOW_WORK)/drc_b0.rpt --patched $(B1_FLOW_WORK)/drc_b1.rpt

# Self-test. The change runs again with M3 as its top layer, so that nets reaching
# M4 keep their wiring and get new branches, which must pass the rule check
# too. Then each check must refuse a faulty copy, for the reason given: the
# changed nets raised to M5, a held net with a connection lost, a cell moved,
# a kept pin that the wiring misses, one violation more than B0, and a scan
# input moved to a new net.
B1_SELFTEST = $(B1_DIR)/selftest
B1_M3 = $(abspath $(B1_SELFTEST))/m3/flow/results/asap7/mipgen/base
# this file is named again unless the Makefile already includes it
B1_MAKEFILES = -f Makefile $(if $(shell grep -l b1_eco.mk Makefile),,-f tools/b1_eco.mk)

define b1_refused
	@if $(B1_SPLICE) $(2) > $(B1_SELFTEST)/$(1).log 2>&1; then \
		echo "FAIL selftest $(1): a faulty copy passed"; exit 1; fi
	@grep -q '$(3)' $(B1_SELFTEST)/$(1).log || { echo "FAIL selftest $(1): refused for another reason"; \
		cat $(B1_SELFTEST)/$(1).log; exit 1; }
	@echo "ok   selftest $(1): $$(grep FAIL $(B1_SELFTEST)/$(1).log)"
endef

B1_SELFTEST_SPLICE = splice --base $(B1_FLOW_RESULTS)/eco2_0_start.def --pruned $(B1_FLOW_RESULTS)/eco2_1_pruned.def \
	$(B1_LISTS) --box $(B1_SELFTEST)/box.txt --out $(B1_SELFTEST)/patched.def --scratch $(B1_SELFTEST)

b1-eco-selftest: $(B1_FLOW_RESULTS)/eco2_2_scratch.def $(B1_FLOW_WORK)/drc_b0.rpt $(B1_FLOW_WORK)/drc_b1.rpt \
		$(B1_FLOW_RESULTS)/6_final.v
	mkdir -p $(B1_SELFTEST)
	$(MAKE) --no-print-directory $(B1_MAKEFILES) B1_FLOW_WORK=$(abspath $(B1_SELFTEST))/m3/flow \
		B1_TOP_LAYER=M3 B1_LAYERS=M1,M2,M3 b1-drc
	@grep -q extend $(B1_M3)/eco2_nets.txt || { echo "FAIL selftest m3: no net was extended"; exit 1; }
	@echo "ok   selftest m3: $$(grep -c extend $(B1_M3)/eco2_nets.txt) nets extended, rule check as B0's"
	sed -E '/^NETS /,/^END NETS/ s/^( +(\+ ROUTED|NEW)) M[234] (\( [^)]*\) \( )/\1 M5 \3/' $< > $(B1_SELFTEST)/raised.def
	awk '/^NETS / { nets = 1 } nets && !done && /^    - [^ ]+ \( [^()]* \) \( / { sub(/\( [^()]* \) /, ""); done = 1 } { print }' \
		$< > $(B1_SELFTEST)/held_rewired.def
	awk '/^COMPONENTS / { cells = 1 } cells && !done && /\+ PLACED \( [0-9]+ / { \
		match($$0, /\+ PLACED \( [0-9]+ /); x = substr($$0, RSTART + 11, RLENGTH - 12) + 54; \
		$$0 = substr($$0, 1, RSTART + 10) x substr($$0, RSTART + RLENGTH - 1); done = 1 } { print }' \
		$< > $(B1_SELFTEST)/cell_moved.def
	awk '$$2 == "keep" { for (i = 6; i <= NF; i += 5) { $$i += 100000; $$(i + 2) += 100000 } } { print }' \
		$(B1_M3)/eco2_pins.txt > $(B1_SELFTEST)/pin_missed.txt
	cp $(B1_FLOW_WORK)/drc_b1.rpt $(B1_SELFTEST)/drc_more.rpt
	printf 'violation type: Short\n\tsrcs: net:%s net:VSS\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n' \
		$$(awk 'NR == 1 { print $$1 }' $(B1_FLOW_RESULTS)/eco2_nets.txt) >> $(B1_SELFTEST)/drc_more.rpt
	$(call b1_refused,raised,$(B1_SELFTEST_SPLICE)/raised.def,outside $(B1_LAYERS))
	$(call b1_refused,held_rewired,$(B1_SELFTEST_SPLICE)/held_rewired.def,is not listed but its connections changed)
	$(call b1_refused,cell_moved,$(B1_SELFTEST_SPLICE)/cell_moved.def,header differs)
	$(call b1_refused,pin_missed,prune --def $(B1_M3)/eco2_1_edit.def --pins $(B1_SELFTEST)/pin_missed.txt \
		--nets $(B1_M3)/eco2_nets.txt --lef $(B1_TECH_LEF) --layers M1$(comma)M2$(comma)M3 \
		--anchors $(B1_SELFTEST)/anchors.txt --out $(B1_SELFTEST)/pruned.def,does not reach its pin)
	$(call b1_refused,drc_more,drc --base $(B1_FLOW_WORK)/drc_b0.rpt --patched $(B1_SELFTEST)/drc_more.rpt,violations that B0 does not have)
	awk '/^ *SDFH/ { spare = ($$2 ~ /^spare_/) } !done && !spare && /\.SI\(/ { \
		sub(/\.SI\([^)]*\)/, ".SI(eco2_admit_bit_0_n)"); done = 1 } { print }' \
		$(B1_FLOW_RESULTS)/6_final.v > $(B1_SELFTEST)/scan_moved.v
	@if $(B1_CHAINS) $(B1_SELFTEST)/scan_moved.v $(B1_SELFTEST)/scan_moved.svh \
		> $(B1_SELFTEST)/scan_moved.log 2>&1; then echo "FAIL selftest scan_moved: a faulty copy passed"; exit 1; fi
	@grep -q 'forks or stops' $(B1_SELFTEST)/scan_moved.log || { echo "FAIL selftest scan_moved: refused for another reason"; \
		tail -n 5 $(B1_SELFTEST)/scan_moved.log; exit 1; }
	@echo "ok   selftest scan_moved: $$(grep -m 1 FAIL $(B1_SELFTEST)/scan_moved.log)"

# Slack through the pins that read the head_format bits and through the spares,
# on B0 and on B1, with the parasitics of each level's sign-off run
define b1_paths
$(B1_FLOW_WORK)/paths_$(1)_$(2).txt: $(3) build/signoff/$(4)/parasitics/$(2).spef b1/paths.tcl $(B1_FLOW_RESULTS)/eco2_1_edit.def
	rm -f $$@
	$$(B1_OPENROAD) RUN_SCRIPT=$(abspath b1/paths.tcl) RUN_LOG_NAME_STEM=paths_$(1)_$(2) \
		MIPGEN_ECO2_CORNER=$(5) MIPGEN_ECO2_CHECK_DEF=$(abspath $(3)) \
		MIPGEN_ECO2_SPEF=$(abspath build/signoff/$(4)/parasitics/$(2).spef) \
		MIPGEN_ECO2_SDC=$(abspath $(B0_SDC)) MIPGEN_ECO2_PATHS=$$@ > $(B1_FLOW_WORK)/paths_$(1)_$(2).log 2>&1
	@test -s $$@ || { tail -n 30 $(B1_FLOW_WORK)/paths_$(1)_$(2).log; exit 1; }
endef

build/signoff/%.spef:
	@echo "FAIL $@ is missing: run the sign-off of B0 and of B1 first"; exit 1

$(eval $(call b1_paths,b0,SS,$(B1_FLOW_RESULTS)/eco2_0_start.def,mipgen_l8_b0,SLOW))
$(eval $(call b1_paths,b0,FF,$(B1_FLOW_RESULTS)/eco2_0_start.def,mipgen_l8_b0,FAST))
$(eval $(call b1_paths,b1,SS,$(B1_FLOW_RESULTS)/6_final.def,mipgen_l8_b1,SLOW))
$(eval $(call b1_paths,b1,FF,$(B1_FLOW_RESULTS)/6_final.def,mipgen_l8_b1,FAST))

.PHONY: b1-paths
b1-paths: $(foreach level,b0 b1,$(foreach corner,SS FF,$(B1_FLOW_WORK)/paths_$(level)_$(corner).txt))
	@cat $^
