# Stepping B1: the eight-lane level's project checks and the floorplan check on
# B1's final layout, with its sources, then the spare check with the spares
# that the change used, the metal-revision check and the arrival check
.PHONY: b1-checks
b1-checks: $(B1_SRC_DONE)
	$(b0_check_settings)
	$(MAKE) --no-print-directory checks CHECK_NAMES="$(CHECK_NAMES) floorplan spares-used metal-revision arrival" \
		CHECK_DEF=$(B1_CHECK_DEF) CHECK_DIR=$(B1_CHECK_DIR) $(B1_CHECK_VARS)
