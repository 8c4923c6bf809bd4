# stepping B0: proofs on its RTL and its bench on faulty and released copies

B0_VERIFY_DIR := $(B0_DIR)/verify

# The testbench patches: b0/tb_cases.patch holds the cases that release 1.3's
# bench takes too (the GAMMA variant tracking and its three-seed gamma run), and
# b0/tb_id.patch, on top of it, the ID register checks of B0 alone. B0_PATCHES of
# tools/b0.mk applies both.
B0_TB_CASES := b0/tb_cases.patch

# Formal proofs on the B0 RTL of build/b0/src (b0/formal): the sby files are
# written from it into build/b0/verify/proofs, each proof must end in PASS.
# b0-proofs-bad runs each proof on a copy with its bad input (b0/formal/bad),
# where it must fail on the assertions that b0/formal/run_proofs.py names.
B0_PROOF_DIR  := $(B0_VERIFY_DIR)/proofs
B0_PROOF_BAD  := $(B0_VERIFY_DIR)/proofs-bad
B0_PROOF_JOBS ?= 4
B0_PROOF_NAMES ?=

.PHONY: b0-proofs b0-proofs-bad
b0-proofs: $(B0_SRC_DONE)
	python3 b0/formal/run_proofs.py prove $(B0_SRC)/rtl $(B0_PROOF_DIR) -j $(B0_PROOF_JOBS) $(B0_PROOF_NAMES)

b0-proofs-bad: $(B0_SRC_DONE)
	python3 b0/formal/run_proofs.py bad $(B0_SRC)/rtl $(B0_PROOF_BAD) -j $(B0_PROOF_JOBS) $(B0_PROOF_NAMES)

# The bench on a copy whose staging write queues drain one word every fourth
# cycle (tests/cases/b0_queue_overflow.patch, after the B0 patches), slower than
# the words arrive. The target succeeds only if the bench fails there with the
# message of B0's overflow assertion. The design description and sign-off
# configuration are copies made here, pointing at the copy's sources.
B0_OVERFLOW_DIR     := $(B0_DIR)/queue-overflow
B0_OVERFLOW_SRC     := $(B0_OVERFLOW_DIR)/src
B0_OVERFLOW_PATCHES := $(B0_PATCHES) tests/cases/b0_queue_overflow.patch
B0_OVERFLOW_OUT     := $(B0_OVERFLOW_DIR)/signoff-bench
B0_OVERFLOW_MESSAGE := stage_write: write queue [01] overflows, [0-9]+ words waiting, [0-9]+ put, [01] popped

.PHONY: b0-bench-queue-overflow
b0-bench-queue-overflow:
	scripts/level_src.sh $(B0_OVERFLOW_SRC) $(B0_OVERFLOW_PATCHES)
	sed 's#build/b0/src/#$(B0_OVERFLOW_SRC)/#' $(B0_DESIGN) > $(B0_OVERFLOW_DIR)/mipgen_l8_b0.json
	sed 's#^design = .*#design = "$(B0_OVERFLOW_DIR)/mipgen_l8_b0.json"#' signoff/mipgen_l8_b0.toml \
		> $(B0_OVERFLOW_DIR)/mipgen_l8_b0.toml
	@if signoff run $(B0_OVERFLOW_DIR)/mipgen_l8_b0.toml --only lock,design,bench -j 4 --out $(B0_OVERFLOW_OUT) \
	    > $(B0_OVERFLOW_DIR)/signoff.log 2>&1; then \
	  tail -n 5 $(B0_OVERFLOW_DIR)/signoff.log; \
	  echo "b0-bench-queue-overflow: the bench passed with the slow queue"; exit 1; \
	fi
	@grep -r -h -E -m 1 --include='run.*.log' '$(B0_OVERFLOW_MESSAGE)' $(B0_OVERFLOW_OUT) || \
	  { echo "b0-bench-queue-overflow: no overflow reported by the assertion"; exit 1; }
	@echo "b0-bench-queue-overflow: the bench failed on the queue overflow, as it must"

# The bench of release 1.3 (mipgen_l8, stepping A0, the same logic as B0 but the
# ID register) with the new cases of b0/tb_cases.patch, on a copy of its sources:
# it must pass.
L8_B0_CASES_DIR := $(L8_DIR)/b0-cases
L8_B0_CASES_SRC := $(L8_B0_CASES_DIR)/src
L8_B0_CASES_OUT := $(L8_B0_CASES_DIR)/signoff-bench

.PHONY: l8-bench-b0-cases
l8-bench-b0-cases:
	scripts/level_src.sh $(L8_B0_CASES_SRC) $(L8_PATCHES) $(B0_TB_CASES)
	sed 's#build/l8/src/#$(L8_B0_CASES_SRC)/#' $(L8_DESIGN) > $(L8_B0_CASES_DIR)/mipgen_l8.json
	sed 's#^design = .*#design = "$(L8_B0_CASES_DIR)/mipgen_l8.json"#' signoff/mipgen_l8.toml \
		> $(L8_B0_CASES_DIR)/mipgen_l8.toml
	@signoff run $(L8_B0_CASES_DIR)/mipgen_l8.toml --only lock,design,bench -j 4 --out $(L8_B0_CASES_OUT) \
	    > $(L8_B0_CASES_DIR)/signoff.log 2>&1 || \
	  { tail -n 8 $(L8_B0_CASES_DIR)/signoff.log; echo "l8-bench-b0-cases: the bench failed on release 1.3"; exit 1; }
	@grep -h -E 'gamma traffic with seed|sRGB tiles admitted' $(L8_B0_CASES_OUT)/bench/run.test=gamma.log
	@echo "l8-bench-b0-cases: release 1.3 passed the bench with the cases of $(B0_TB_CASES)"
