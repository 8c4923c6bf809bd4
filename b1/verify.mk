# stepping B1: bench cases, faulty and released copies, survivors

B1_VERIFY_DIR := $(B1_DIR)/verify

# Proofs on the B1 RTL of build/b1/src. b1/formal shows that survivor 20 of the
# mutant draw (xt_level_q[2] stuck at 1 in the level-7 shift of u_normalize_xt)
# changes no output. B0's proofs (b0/formal) run again on the B1 RTL, for survivors
# 94 and 106, which are B0's 94 and 107. Each proof must end in PASS, and fail on
# its bad input in b1-proofs-bad.
B1_PROOF_DIR := $(B1_VERIFY_DIR)/proofs
B1_PROOF_BAD := $(B1_VERIFY_DIR)/proofs-bad

.PHONY: b1-proofs b1-proofs-bad
b1-proofs: $(B1_SRC_DONE)
	python3 b1/formal/run_proofs.py prove $(B1_SRC)/rtl $(B1_PROOF_DIR)
	python3 b0/formal/run_proofs.py prove $(B1_SRC)/rtl $(B1_PROOF_DIR)/b0 -j 4

b1-proofs-bad: $(B1_SRC_DONE)
	python3 b1/formal/run_proofs.py bad $(B1_SRC)/rtl $(B1_PROOF_BAD)
	python3 b0/formal/run_proofs.py bad $(B1_SRC)/rtl $(B1_PROOF_BAD)/b0 -j 4

# A bench on a copy of sources, run through the sign-off bench check with a design
# description and configuration copied here. The bench must fail, and every
# pattern of its fourth argument must match a line of the run log it names.
# $(call b1_bench_fails,NAME,PATCHES,PLUSARGS,RUN=PATTERN ...)
b1_plusargs_sed = -e '/"plusargs"/,/\]/c\      "plusargs": [$(1)]'

define b1_bench_fails
	scripts/level_src.sh $(B1_VERIFY_DIR)/$(1)/src $(2)
	sed -e 's#build/b1/src/#$(B1_VERIFY_DIR)/$(1)/src/#' $(if $(3),$(call b1_plusargs_sed,$(3))) \
		$(B1_DESIGN) > $(B1_VERIFY_DIR)/$(1)/mipgen_l8_b1.json
	sed 's#^design = .*#design = "$(B1_VERIFY_DIR)/$(1)/mipgen_l8_b1.json"#' signoff/mipgen_l8_b1.toml \
		> $(B1_VERIFY_DIR)/$(1)/mipgen_l8_b1.toml
	@if signoff run $(B1_VERIFY_DIR)/$(1)/mipgen_l8_b1.toml --only lock,design,bench -j 4 \
	    --out $(B1_VERIFY_DIR)/$(1)/signoff-bench > $(B1_VERIFY_DIR)/$(1)/signoff.log 2>&1; then \
	  tail -n 5 $(B1_VERIFY_DIR)/$(1)/signoff.log; echo "$(1): the bench passed"; exit 1; \
	fi
	@for pair in $(4); do \
	  log=$(B1_VERIFY_DIR)/$(1)/signoff-bench/bench/run.test=$${pair%%=*}.log; \
	  grep -h -E -m 1 "$${pair#*=}" $$log || { echo "$(1): no '$${pair#*=}' in $$log"; exit 1; }; \
	done
endef

# B0's bench (its testbench and model) on B1's RTL must fail on the ID register and
# on the code-3 tile of its errors run, which B1 no longer reports
B0_BENCH_ON_B1_PATCHES := $(B0_PATCHES) b1/rtl.patch
B0_BENCH_ON_B1_FAILS := commits='apb read of 014: 4d470101, expected 4d470100' \
	errors='apb read of 008: 0000000[0145], expected 0000000[2367]'

.PHONY: b0-bench-on-b1
b0-bench-on-b1:
	$(call b1_bench_fails,b0-bench-on-b1,$(B0_BENCH_ON_B1_PATCHES),,$(B0_BENCH_ON_B1_FAILS))
	@echo "b0-bench-on-b1: B0's bench failed on B1's ID and code-3 tiles, as it must"

# B1's bench on B0's RTL must fail on the ID register, and on the code-3 tile that
# B0 takes as a format error
B1_BENCH_ON_B0_PATCHES := $(B0_PATCHES) b1/model.patch b1/tb.patch
B1_BENCH_ON_B0_FAILS := commits='apb read of 014: 4d470100, expected 4d470101' \
	errors='apb read of 008: 0000000[2367], expected 0000000[0145]' \
	errors='tile [0-9]+ \(target 2 x 1 y 1 format 3\) (sent no beat|is missing mip beats)'

.PHONY: b1-bench-on-b0
b1-bench-on-b0:
	$(call b1_bench_fails,b1-bench-on-b0,$(B1_BENCH_ON_B0_PATCHES),,$(B1_BENCH_ON_B0_FAILS))
	@echo "b1-bench-on-b0: B1's bench failed on B0's ID and code-3 tiles, as it must"

# Survivor 18 (bit 24 of the synchronized beat count stuck at 0) shows only after
# 2^24 beats, about 15 ms of clk_core and minutes of simulation, so its case runs
# alone, outside the signed-off runs: +test=beat_count sends 2^17 + 1 tiles to a
# disabled target and reads BEAT_COUNT. It must pass on the B1 sources, and fail on
# a copy with the mutant (tests/cases/b1_mutant_18.patch).
B1_SURVIVOR_18_PLUSARGS := "+test=beat_count"
B1_SURVIVOR_18_DIR := $(B1_VERIFY_DIR)/survivor-18
B1_SURVIVOR_18_OUT := $(B1_SURVIVOR_18_DIR)/signoff-bench

.PHONY: b1-survivor-18 b1-survivor-18-mutant
b1-survivor-18: $(B1_SRC_DONE)
	mkdir -p $(B1_SURVIVOR_18_DIR)
	sed $(call b1_plusargs_sed,$(B1_SURVIVOR_18_PLUSARGS)) $(B1_DESIGN) > $(B1_SURVIVOR_18_DIR)/mipgen_l8_b1.json
	sed 's#^design = .*#design = "$(B1_SURVIVOR_18_DIR)/mipgen_l8_b1.json"#' signoff/mipgen_l8_b1.toml \
		> $(B1_SURVIVOR_18_DIR)/mipgen_l8_b1.toml
	@signoff run $(B1_SURVIVOR_18_DIR)/mipgen_l8_b1.toml --only lock,design,bench -j 4 --out $(B1_SURVIVOR_18_OUT) \
	    > $(B1_SURVIVOR_18_DIR)/signoff.log 2>&1 || \
	  { tail -n 8 $(B1_SURVIVOR_18_DIR)/signoff.log; echo "b1-survivor-18: the beat count case failed on B1"; exit 1; }
	@grep -h 'BEAT_COUNT reads' $(B1_SURVIVOR_18_OUT)/bench/run.test=beat_count.log
	@echo "b1-survivor-18: BEAT_COUNT past 2^24 reads right on B1"

# 2^24 + 128 beats read through the mutant's Gray code as 0x00FFFF7F
B1_SURVIVOR_18_FAILS := beat_count='apb read of 010: 00ffff7f, expected 01000080'

b1-survivor-18-mutant:
	$(call b1_bench_fails,survivor-18-mutant,$(B1_PATCHES) tests/cases/b1_mutant_18.patch,$(B1_SURVIVOR_18_PLUSARGS),$(B1_SURVIVOR_18_FAILS))
	@echo "b1-survivor-18-mutant: the beat count case failed on the mutant, as it must"
