# mipgen_l8's settings, outline and hooks, with spare cells placed after scan stitching
include $(dir $(lastword $(MAKEFILE_LIST)))../l8/config.mk

export MIPGEN_B0_DIR = $(MIPGEN_ROOT)/b0

# floorplan
# A0's die and core stay. The spares and the ID register raise utilization by
# the plan's definition from 53.92% to 54.23%, below the plan's estimate of 54.5%,
# because the spare cells are small.
export MIPGEN_UTILIZATION_MAX = 0.55

# metal-revision ties kept by name through the flow's tie repair
export FOOTPRINT_TCL = $(MIPGEN_B0_DIR)/floorplan.tcl

# spare cells, placed after scan stitching
export POST_GLOBAL_PLACE_TCL    = $(MIPGEN_B0_DIR)/post_global_place.tcl
# um between grid points, 11 x 7 on the core
export MIPGEN_SPARE_PITCH       = 21
# the flow clears MACRO_PLACE_HALO before placement
export MIPGEN_SPARE_MACRO_HALO  = $(MACRO_PLACE_HALO)
# um around the running-sum accumulators kept free of spares
export MIPGEN_SPARE_LOOP_MARGIN = 5

# clock tree
# ps, A0's mean clk_core register arrival after its tree with the flow's placement
# parasitics at SS (the same estimate on A0's 4_1_cts database; 255.7 ps by
# sign-off). b0/post_cts.tcl pads the root toward it, a buffer at a time, while
# the tree lacks more than half a step.
export POST_CTS_TCL              = $(MIPGEN_B0_DIR)/post_cts.tcl
export MIPGEN_CLOCK_MEAN_TARGET  = 291.8
export MIPGEN_CLOCK_PAD_CELL     = BUFx4_ASAP7_75t_L
export MIPGEN_CLOCK_PAD_STEP     = 12
