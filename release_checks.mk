.PHONY: check-release-1.0 check-release-1.1 check-release-1.3 check-release-1.4 \
	check-lef check-lef-1250 check-lef-b0 check-lef-b1 release-checks-selftest

# release 1.0 as rebuilt here against the checksums of the release build
RELEASE_SUMS  := runs/release_1_0.sha256
RELEASE_FILES := build/synth/mipgen.v build/flow/results/asap7/mipgen/base/6_final.v \
	build/flow/results/asap7/mipgen/base/6_final.def

check-release-1.0:
	scripts/check_release.sh $(RELEASE_SUMS) . $(RELEASE_FILES)

# release 1.1, the ECO database on the routed 1.0 one
RELEASE_1_1_SUMS  := runs/release_1_1.sha256
RELEASE_1_1_FILES := build/eco1/synth/mipgen.v build/eco1/flow/results/asap7/mipgen/base/6_final.v \
	build/eco1/flow/results/asap7/mipgen/base/6_final.def

check-release-1.1:
	scripts/check_release.sh $(RELEASE_1_1_SUMS) . $(RELEASE_1_1_FILES)

# Releases 1.2 (mipgen_1250) and 1.5 (mipgen_l8_b1) rebuild at commit b9142fd.
# Both levels now carry the reset gating of the handshake and are laid out anew,
# so their layouts here differ from those releases' checksums.

# release 1.3, the eight-lane level mipgen_l8
RELEASE_1_3_SUMS  := runs/release_1_3.sha256
RELEASE_1_3_FILES := build/l8/synth/mipgen.v build/l8/flow/results/asap7/mipgen/base/6_final.v \
	build/l8/flow/results/asap7/mipgen/base/6_final.def
RELEASE_1_3_FAULTY := build/l8/flow/results/asap7/mipgen/base/6_final.def

check-release-1.3:
	scripts/check_release.sh $(RELEASE_1_3_SUMS) . $(RELEASE_1_3_FILES)

# release 1.4, stepping B0 of the eight-lane level, the base of metal-only changes
RELEASE_1_4_SUMS  := runs/release_1_4.sha256
RELEASE_1_4_FILES := build/b0/synth/mipgen.v build/b0/flow/results/asap7/mipgen/base/6_final.v \
	build/b0/flow/results/asap7/mipgen/base/6_final.def
RELEASE_1_4_FAULTY := build/b0/flow/results/asap7/mipgen/base/6_final.def

check-release-1.4:
	scripts/check_release.sh $(RELEASE_1_4_SUMS) . $(RELEASE_1_4_FILES)

# The ECO must keep the 1.0 abstract. The 1.0 LEF is rebuilt by make views and
# first held to its release checksum, then compared pin by pin.
RELEASE_LEF := build/views/mipgen.lef
ECO_LEF     := $(ECO_VIEWS_DIR)/mipgen.lef

check-lef:
	scripts/check_release.sh $(RELEASE_SUMS) . $(RELEASE_LEF)
	python3 scripts/compare_lef.py $(RELEASE_LEF) $(ECO_LEF)

# The speed grade must keep the outline, the pins and the open reserved M7
# tracks of the 1.0 abstract. Its other obstructions may differ.
GRADE1250_LEF ?= build/grade1250/views/mipgen.lef

check-lef-1250:
	scripts/check_release.sh $(RELEASE_SUMS) . $(RELEASE_LEF)
	python3 scripts/compare_abstract.py $(RELEASE_LEF) $(GRADE1250_LEF)

# B0 replaces A0 at the top: the outline, the pins and the open reserved M7 tracks
# of A0's abstract must stay.
L8_LEF ?= $(L8_VIEWS_DIR)/mipgen.lef
B0_LEF ?= $(B0_VIEWS_DIR)/mipgen.lef

check-lef-b0:
	python3 scripts/compare_abstract.py $(L8_LEF) $(B0_LEF)

# B1 is laid out anew in A0's abstract, as B0 was
B1_LEF ?= $(B1_VIEWS_DIR)/mipgen.lef

check-lef-b1:
	python3 scripts/compare_abstract.py $(L8_LEF) $(B1_LEF)

# each check on a copy of its good input with one fault, where it must fail
# with the message given
RELEASE_SELFTEST_DIR := build/checks/release-selftest
RELEASE_1_1_FAULTY   := build/eco1/flow/results/asap7/mipgen/base/6_final.def

release-checks-selftest:
	rm -rf $(RELEASE_SELFTEST_DIR)
	mkdir -p $(RELEASE_SELFTEST_DIR)/build/synth $(RELEASE_SELFTEST_DIR)/build/flow/results/asap7/mipgen/base
	python3 scripts/derive_faults.py netlist_flavor build/synth/mipgen.v $(RELEASE_SELFTEST_DIR)/build/synth/mipgen.v
	for file in $(filter-out build/synth/mipgen.v,$(RELEASE_FILES)); do \
		ln -s $(CURDIR)/$$file $(RELEASE_SELFTEST_DIR)/$$file; \
	done
	! scripts/check_release.sh $(RELEASE_SUMS) $(RELEASE_SELFTEST_DIR) $(RELEASE_FILES) > $(RELEASE_SELFTEST_DIR)/release.log 2>&1
	grep -E '^check_release: FAIL build/synth/mipgen.v ' $(RELEASE_SELFTEST_DIR)/release.log

	mkdir -p $(RELEASE_SELFTEST_DIR)/build/eco1/synth $(RELEASE_SELFTEST_DIR)/build/eco1/flow/results/asap7/mipgen/base
	python3 scripts/derive_faults.py m7_track $(RELEASE_1_1_FAULTY) $(RELEASE_SELFTEST_DIR)/$(RELEASE_1_1_FAULTY)
	for file in $(filter-out $(RELEASE_1_1_FAULTY),$(RELEASE_1_1_FILES)); do \
		ln -s $(CURDIR)/$$file $(RELEASE_SELFTEST_DIR)/$$file; \
	done
	! scripts/check_release.sh $(RELEASE_1_1_SUMS) $(RELEASE_SELFTEST_DIR) $(RELEASE_1_1_FILES) > $(RELEASE_SELFTEST_DIR)/release_1_1.log 2>&1
	grep -E '^check_release: FAIL $(RELEASE_1_1_FAULTY) differs from release 1\.1$$' $(RELEASE_SELFTEST_DIR)/release_1_1.log

	mkdir -p $(RELEASE_SELFTEST_DIR)/build/l8/synth $(RELEASE_SELFTEST_DIR)/build/l8/flow/results/asap7/mipgen/base
	python3 scripts/derive_faults.py m7_track $(RELEASE_1_3_FAULTY) $(RELEASE_SELFTEST_DIR)/$(RELEASE_1_3_FAULTY)
	for file in $(filter-out $(RELEASE_1_3_FAULTY),$(RELEASE_1_3_FILES)); do \
		ln -s $(CURDIR)/$$file $(RELEASE_SELFTEST_DIR)/$$file; \
	done
	! scripts/check_release.sh $(RELEASE_1_3_SUMS) $(RELEASE_SELFTEST_DIR) $(RELEASE_1_3_FILES) > $(RELEASE_SELFTEST_DIR)/release_1_3.log 2>&1
	grep -E '^check_release: FAIL $(RELEASE_1_3_FAULTY) differs from release 1\.3$$' $(RELEASE_SELFTEST_DIR)/release_1_3.log

	mkdir -p $(RELEASE_SELFTEST_DIR)/build/b0/synth $(RELEASE_SELFTEST_DIR)/build/b0/flow/results/asap7/mipgen/base
	python3 scripts/derive_faults.py m7_track $(RELEASE_1_4_FAULTY) $(RELEASE_SELFTEST_DIR)/$(RELEASE_1_4_FAULTY)
	for file in $(filter-out $(RELEASE_1_4_FAULTY),$(RELEASE_1_4_FILES)); do \
		ln -s $(CURDIR)/$$file $(RELEASE_SELFTEST_DIR)/$$file; \
	done
	! scripts/check_release.sh $(RELEASE_1_4_SUMS) $(RELEASE_SELFTEST_DIR) $(RELEASE_1_4_FILES) > $(RELEASE_SELFTEST_DIR)/release_1_4.log 2>&1
	grep -E '^check_release: FAIL $(RELEASE_1_4_FAULTY) differs from release 1\.4$$' $(RELEASE_SELFTEST_DIR)/release_1_4.log

	python3 scripts/derive_faults.py lef_pin $(RELEASE_LEF) $(RELEASE_SELFTEST_DIR)/mipgen.lef
	! python3 scripts/compare_lef.py $(RELEASE_LEF) $(RELEASE_SELFTEST_DIR)/mipgen.lef > $(RELEASE_SELFTEST_DIR)/lef.log 2>&1
	grep -E '^compare_lef: FAIL pin .* moved' $(RELEASE_SELFTEST_DIR)/lef.log

	$(MAKE) --no-print-directory check-lef-1250 GRADE1250_LEF=$(ECO_LEF)
	python3 scripts/derive_faults.py lef_pin $(ECO_LEF) $(RELEASE_SELFTEST_DIR)/mipgen_pin.lef
	! $(MAKE) --no-print-directory check-lef-1250 GRADE1250_LEF=$(RELEASE_SELFTEST_DIR)/mipgen_pin.lef \
		> $(RELEASE_SELFTEST_DIR)/abstract_pin.log 2>&1
	grep -E '^compare_abstract: FAIL pin .* moved' $(RELEASE_SELFTEST_DIR)/abstract_pin.log
	python3 scripts/derive_faults.py lef_m7_obstruction $(ECO_LEF) $(RELEASE_SELFTEST_DIR)/mipgen_m7.lef
	! $(MAKE) --no-print-directory check-lef-1250 GRADE1250_LEF=$(RELEASE_SELFTEST_DIR)/mipgen_m7.lef \
		> $(RELEASE_SELFTEST_DIR)/abstract_m7.log 2>&1
	grep -E '^compare_abstract: FAIL 1 of 1175 reserved M7 tracks closed in .* by OBS M7 ' $(RELEASE_SELFTEST_DIR)/abstract_m7.log
	@echo "release-checks-selftest: every check failed on its fault, as it must"
