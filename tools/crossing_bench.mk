# sources before and after the crossing mend
CROSSING_DIR := build/crossing
CROSSING_CELLS := $(CROSSING_DIR)/cells.v

CROSSING_L8_BEFORE := eco/model.patch eco/rtl.patch eco/tb.patch l8/rtl.patch l8/tb.patch b0/rtl.patch \
	b0/tb_cases.patch b0/tb_id.patch b1/rtl.patch b1/model.patch b1/tb.patch
CROSSING_1250_BEFORE := eco/model.patch eco/rtl.patch eco/tb.patch grade1250/rtl.patch grade1250/tb.patch
CROSSING_L8_AFTER := $(CROSSING_L8_BEFORE) crossing/id.patch crossing/rtl.patch crossing/tb.patch
CROSSING_1250_AFTER := $(CROSSING_1250_BEFORE) crossing/rtl.patch crossing/tb.patch

# level descriptions, the source folders that they name, clk_core periods
CROSSING_L8_DESIGN := b1/mipgen_l8_b1.json
CROSSING_L8_SRC := build/b1/src
CROSSING_L8_CONFIG := signoff/mipgen_l8_b1.toml
CROSSING_L8_PERIOD := 0.889
CROSSING_1250_DESIGN := grade1250/mipgen_1250.json
CROSSING_1250_SRC := build/grade1250/src
CROSSING_1250_CONFIG := signoff/mipgen_1250.toml
CROSSING_1250_PERIOD := 0.8

# The power-up cases need the crossing flops at 1 when the reset of their domain
# falls, which the sign-off bench's zero start never gives, so poppy runs the
# design in two states from all ones for them.
CROSSING_SIM ?= poppy
CROSSING_THREADS := 4
CROSSING_SEED := 1
# seconds for one run, which takes about 20
CROSSING_TIMEOUT := 900
CROSSING_SIM_ARGS = --seed $(CROSSING_SEED) -nospecify --timescale 1ns/1ps --threads $(CROSSING_THREADS) \
	--build-threads $(CROSSING_THREADS) --two-state=1 --two-state-module mipgen

# failure messages of the cases, as RUN=PATTERN
CROSSING_POWERUP_FAILS := \
	core_reset='tile_tready high [0-9.]+ ns after rst_core_n rose, with presetn (low|released) and pclk not started' \
	apb_reset='STATUS [0-9a-f]{8} with clk_core not started, expected CORE_RESET alone' \
	apb_reset='TARGET_[0-7] write [0-9a-f]{8} with clk_core not started ended with pslverr'
CROSSING_BENCH_FAILS := \
	apb_reset='tile_tready high [0-9.]+ ns after rst_core_n rose, with presetn low and pclk stopped after a commit write'

.PHONY: crossing-powerup crossing-powerup-unmended crossing-bench-unmended

$(CROSSING_CELLS): scripts/cell_models.py
	mkdir -p $(@D)
	python3 scripts/cell_models.py $@

# design and bench files of a description, moved to a copy of the sources
crossing_files = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print("\n".join(["+incdir+" + i for i in d["bench"]["inc"]] + d["files"] + d["bench"]["files"]))' $(1) \
	| sed 's|^\(+incdir+\)\?$(2)/|\1$(abspath $(3))/|'

# $(call crossing_src,FOLDER,LEVEL,PATCHES)
define crossing_src
	scripts/level_src.sh $(CROSSING_DIR)/$(1)/src $(3)
	{ echo $(abspath $(CROSSING_CELLS)); $(call crossing_files,$(CROSSING_$(2)_DESIGN),$(CROSSING_$(2)_SRC),$(CROSSING_DIR)/$(1)/src); } \
		> $(CROSSING_DIR)/$(1)/files.f
endef

# $(call crossing_sim,FOLDER,LEVEL,TEST): one run from all ones, logged in FOLDER/TEST/sim.log
define crossing_sim
	rm -rf $(CROSSING_DIR)/$(1)/$(3)
	mkdir -p $(CROSSING_DIR)/$(1)/$(3)
	@cd $(CROSSING_DIR)/$(1)/$(3) && timeout $(CROSSING_TIMEOUT) $(CROSSING_SIM) sim -f ../files.f --top mipgen_tb \
	    $(CROSSING_SIM_ARGS) +test=$(3) +period_ns=$(CROSSING_$(2)_PERIOD) > sim.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then tail -n 20 sim.log; echo "$(1) $(3): the simulator ended with status $$status"; exit 1; fi
endef

# a run passes when its last bench line is BENCH PASS and no line says BENCH FAIL
crossing_passed = grep -E '^BENCH (PASS|FAIL)' $(1) | tail -n 1 | grep -q -x 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

# $(call crossing_powerup,SUFFIX,L8_PATCHES,1250_PATCHES)
define crossing_powerup
	$(call crossing_src,l8$(1),L8,$(2))
	$(call crossing_src,1250$(1),1250,$(3))
	$(call crossing_sim,l8$(1),L8,core_reset)
	$(call crossing_sim,l8$(1),L8,apb_reset)
	$(call crossing_sim,1250$(1),1250,core_reset)
	$(call crossing_sim,1250$(1),1250,apb_reset)
endef

crossing-powerup: $(CROSSING_CELLS)
	$(call crossing_powerup,-mended,$(CROSSING_L8_AFTER),$(CROSSING_1250_AFTER))
	@passed=0; failed=0; \
	for run in l8-mended/core_reset l8-mended/apb_reset 1250-mended/core_reset 1250-mended/apb_reset; do \
	  log=$(CROSSING_DIR)/$$run/sim.log; \
	  if $(call crossing_passed,$$log); then \
	    passed=$$((passed + 1)); echo "crossing-powerup: $$run passed"; \
	  else \
	    failed=$$((failed + 1)); grep -m 5 'BENCH FAIL' $$log; echo "crossing-powerup: $$run FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# each run must fail, and each pattern of its run must match a line of its log
crossing-powerup-unmended: $(CROSSING_CELLS)
	$(call crossing_powerup,-unmended,$(CROSSING_L8_BEFORE) crossing/tb.patch,$(CROSSING_1250_BEFORE) crossing/tb.patch)
	@for level in l8 1250; do \
	  for run in core_reset apb_reset; do \
	    log=$(CROSSING_DIR)/$$level-unmended/$$run/sim.log; \
	    if $(call crossing_passed,$$log); then echo "crossing-powerup-unmended: $$level $$run passed"; exit 1; fi; \
	  done; \
	  for pair in $(CROSSING_POWERUP_FAILS); do \
	    log=$(CROSSING_DIR)/$$level-unmended/$${pair%%=*}/sim.log; \
	    grep -h -E -m 1 "$${pair#*=}" $$log || { echo "crossing-powerup-unmended: no '$${pair#*=}' in $$log"; exit 1; }; \
	  done; \
	done
	@echo "crossing-powerup-unmended: the power-up cases failed on both levels without the mend, as they must"

# The apb reset case fails without the mend from any start, so the sign-off
# bench shows it on a copy of the sources.
# $(call crossing_bench_fails,FOLDER,LEVEL,PATCHES)
define crossing_bench_fails
	scripts/level_src.sh $(CROSSING_DIR)/$(1)/src $(3)
	sed 's#$(CROSSING_$(2)_SRC)/#$(CROSSING_DIR)/$(1)/src/#' $(CROSSING_$(2)_DESIGN) > $(CROSSING_DIR)/$(1)/design.json
	sed 's#^design = .*#design = "$(CROSSING_DIR)/$(1)/design.json"#' $(CROSSING_$(2)_CONFIG) > $(CROSSING_DIR)/$(1)/signoff.toml
	@if signoff run $(CROSSING_DIR)/$(1)/signoff.toml --only lock,design,bench -j $(CROSSING_THREADS) \
	    --out $(CROSSING_DIR)/$(1)/signoff-bench > $(CROSSING_DIR)/$(1)/signoff.log 2>&1; then \
	  tail -n 5 $(CROSSING_DIR)/$(1)/signoff.log; echo "$(1): the bench passed"; exit 1; \
	fi
	@for pair in $(CROSSING_BENCH_FAILS); do \
	  log=$(CROSSING_DIR)/$(1)/signoff-bench/bench/run.test=$${pair%%=*}.log; \
	  grep -h -E -m 1 "$${pair#*=}" $$log || { echo "$(1): no '$${pair#*=}' in $$log"; exit 1; }; \
	done
endef

crossing-bench-unmended:
	$(call crossing_bench_fails,l8-bench-unmended,L8,$(CROSSING_L8_BEFORE) crossing/tb.patch)
	$(call crossing_bench_fails,1250-bench-unmended,1250,$(CROSSING_1250_BEFORE) crossing/tb.patch)
	@echo "crossing-bench-unmended: the apb reset case failed on both levels without the mend, as it must"

# Mutant survivor on both levels: rst_n stuck at 1 in the cfg_ack gate of u_cfg_core.
# The stale ack_q that the gate blocks needs clk_core stopped across a core reset,
# which the signed-off runs never do, so +test=stale_ack runs alone through the
# sign-off bench on copies with the case (tests/cases/crossing_ack_case.patch). It
# must pass on both levels, and fail on copies with the mutant
# (tests/cases/crossing_ack_mutant.patch).
CROSSING_ACK_CASE := tests/cases/crossing_ack_case.patch
CROSSING_ACK_MUTANT := tests/cases/crossing_ack_mutant.patch
CROSSING_ACK_PLUSARGS := "+test=stale_ack"
CROSSING_ACK_LOG := signoff-bench/bench/run.test=stale_ack.log
# seconds for one sign-off bench run, which takes about 3 minutes with its build
CROSSING_ACK_TIMEOUT := 2400

# the mutant's stale ack closes the software commit, and need_config opens an automatic one
CROSSING_ACK_FAILS := \
	'STATUS 00000009 with clk_core held after the core reset, expected the software commit open alone' \
	'STATUS [0-9a-f]{8} after clk_core restarted: an automatic commit is open'

.PHONY: crossing-survivor-ack crossing-survivor-ack-mutant

# $(call crossing_ack_copy,FOLDER,LEVEL,PATCHES)
define crossing_ack_copy
	rm -rf $(CROSSING_DIR)/$(1)
	scripts/level_src.sh $(CROSSING_DIR)/$(1)/src $(3)
	sed -e 's#$(CROSSING_$(2)_SRC)/#$(CROSSING_DIR)/$(1)/src/#' \
		-e '/"plusargs"/,/\]/c\      "plusargs": [$(CROSSING_ACK_PLUSARGS)]' \
		$(CROSSING_$(2)_DESIGN) > $(CROSSING_DIR)/$(1)/design.json
	sed 's#^design = .*#design = "$(CROSSING_DIR)/$(1)/design.json"#' $(CROSSING_$(2)_CONFIG) > $(CROSSING_DIR)/$(1)/signoff.toml
endef

# $(call crossing_ack_run,FOLDER): the sign-off bench on the copy, leaving its status in FOLDER/status
define crossing_ack_run
	@timeout $(CROSSING_ACK_TIMEOUT) signoff run $(CROSSING_DIR)/$(1)/signoff.toml --only lock,design,bench \
	    -j $(CROSSING_THREADS) --out $(CROSSING_DIR)/$(1)/signoff-bench > $(CROSSING_DIR)/$(1)/signoff.log 2>&1; \
	  echo $$? > $(CROSSING_DIR)/$(1)/status
endef

crossing-survivor-ack:
	$(call crossing_ack_copy,survivor-ack/l8,L8,$(CROSSING_L8_AFTER) $(CROSSING_ACK_CASE))
	$(call crossing_ack_copy,survivor-ack/1250,1250,$(CROSSING_1250_AFTER) $(CROSSING_ACK_CASE))
	$(call crossing_ack_run,survivor-ack/l8)
	$(call crossing_ack_run,survivor-ack/1250)
	@failed=0; \
	for level in l8 1250; do \
	  dir=$(CROSSING_DIR)/survivor-ack/$$level; log=$$dir/$(CROSSING_ACK_LOG); \
	  if [ "$$(cat $$dir/status)" = 0 ] && grep -q '^bench: test stale_ack seed 1 ' $$log && $(call crossing_passed,$$log); then \
	    grep -h -x 'BENCH PASS' $$log; echo "crossing-survivor-ack: $$level passed"; \
	  else \
	    failed=1; tail -n 8 $$dir/signoff.log; grep -s -m 5 'BENCH FAIL' $$log; \
	    echo "crossing-survivor-ack: $$level FAILED, sign-off status $$(cat $$dir/status)"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# The bench must fail on each level, not time out, and each pattern must match a
# line of the case's log.
crossing-survivor-ack-mutant:
	$(call crossing_ack_copy,survivor-ack-mutant/l8,L8,$(CROSSING_L8_AFTER) $(CROSSING_ACK_CASE) $(CROSSING_ACK_MUTANT))
	$(call crossing_ack_copy,survivor-ack-mutant/1250,1250,$(CROSSING_1250_AFTER) $(CROSSING_ACK_CASE) $(CROSSING_ACK_MUTANT))
	$(call crossing_ack_run,survivor-ack-mutant/l8)
	$(call crossing_ack_run,survivor-ack-mutant/1250)
	@for level in l8 1250; do \
	  dir=$(CROSSING_DIR)/survivor-ack-mutant/$$level; log=$$dir/$(CROSSING_ACK_LOG); status=$$(cat $$dir/status); \
	  if [ "$$status" = 0 ] || [ "$$status" = 124 ] || ! grep -q -E '^FAIL +bench ' $$dir/signoff.log; then \
	    tail -n 8 $$dir/signoff.log; echo "crossing-survivor-ack-mutant: $$level ended with status $$status, not a bench failure"; exit 1; \
	  fi; \
	  grep -q '^bench: test stale_ack seed 1 ' $$log || { echo "crossing-survivor-ack-mutant: $$level did not run stale_ack"; exit 1; }; \
	  for pattern in $(CROSSING_ACK_FAILS); do \
	    grep -h -E -m 1 "$$pattern" $$log || { echo "crossing-survivor-ack-mutant: no '$$pattern' in $$log"; exit 1; }; \
	  done; \
	done
	@echo "crossing-survivor-ack-mutant: the stale ack case failed on the mutant on both levels, as it must"
