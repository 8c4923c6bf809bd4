source $::env(MIPGEN_FLOW_DIR)/scan_stitch.tcl
source $::env(MIPGEN_B0_DIR)/spares.tcl
