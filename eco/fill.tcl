source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_route.odb eco_0_start.sdc

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
