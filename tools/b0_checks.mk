# Stepping B0: the eight-lane level's project checks and the floorplan check on
# B0's final layout, with its sources and settings, then its own spare,
# metal-revision and arrival checks. The scan check leaves out the
# spare flops, which are on no chain by design.
.PHONY: b0-checks
b0-checks: $(B0_SRC_DONE)
	$(b0_check_settings)
	$(MAKE) --no-print-directory checks CHECK_NAMES="$(CHECK_NAMES) floorplan spares metal-revision arrival" \
		CHECK_DEF=$(B0_CHECK_DEF) CHECK_DIR=$(B0_CHECK_DIR) $(B0_CHECK_VARS)
