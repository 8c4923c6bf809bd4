# mipgen's settings and hooks, with the level's own outline
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export MIPGEN_L8_DIR = $(MIPGEN_ROOT)/l8

# floorplan
# The outline was derived from the level's scan netlist at 54% and 1.6:1 by
# flow/floorplan.tcl, and is fixed from the level's RTL freeze on: die and core in
# um, taken as given by the speed grade's floorplan hook, which refuses a netlist
# above the cap. The floorplan check holds utilization at 54% within 0.5%.
export MIPGEN_DIE_AREA        = 0 0 235.872 147.420
export MIPGEN_CORE_AREA       = 1.080 1.080 234.792 146.340
export MIPGEN_UTILIZATION_MAX = 0.545
export FOOTPRINT_TCL          = $(MIPGEN_ROOT)/grade1250/floorplan.tcl

# repair
# ps past the limits that repair aims for, for margin at sign-off after routing
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 15
