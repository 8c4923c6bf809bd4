# stepping B0's final layout with its spare clusters marked, and the list of its
# spare cells for the hand-off views
.PHONY: b0-spare-image b0-spare-list

b0-spare-image: b0-finish
	QT_QPA_PLATFORM=offscreen python3 scripts/spare_image.py $(B0_FLOW_RESULTS)/6_final.gds \
		$(B0_FLOW_RESULTS)/6_final.def doc/images/mipgen_l8_b0_spares.png 720

b0-spare-list: b0-finish
	@$(MAKE) --no-print-directory $(B0_VIEWS_DIR)/mipgen_spares.txt

# leakage of the spares at TT, beside the block's from sign-off's power check
.PHONY: b0-spare-leakage
b0-spare-leakage:
	SPARE_NETLIST=$(B0_FLOW_RESULTS)/6_final.v sta -no_init -exit scripts/spare_leakage.tcl
