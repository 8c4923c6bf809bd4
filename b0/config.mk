# mipgen_l8's settings, outline and hooks, with spare cells placed after scan stitching
include $(dir $(lastword $(MAKEFILE_LIST)))../l8/config.mk

export MIPGEN_B0_DIR = $(MIPGEN_ROOT)/b0

# floorplan
# A0's die and core stay; the spares and the ID register raise utilization by
# the plan's definition from 53.9% to about 54.5%.
export MIPGEN_UTILIZATION_MAX = 0.55
