# mipgen's settings, with release 1.0's outline taken as given; unchanged hooks come from flow/
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export MIPGEN_GRADE_DIR = $(MIPGEN_ROOT)/grade1250
export SDC_FILE ?= $(MIPGEN_GRADE_DIR)/mipgen_1250_flow.sdc

# floorplan
# die and core of release 1.0 in um, so that pins, macro places, the M7
# reservation and the M8 and M9 grid repeat exactly
export MIPGEN_DIE_AREA        = 0 0 225.504 140.940
export MIPGEN_CORE_AREA       = 1.080 1.080 224.424 139.860
export MIPGEN_UTILIZATION_MAX = 0.62
export FOOTPRINT_TCL          = $(MIPGEN_GRADE_DIR)/floorplan.tcl


# repair
# ps past the limits that repair aims for, for margin at sign-off after routing
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 15
