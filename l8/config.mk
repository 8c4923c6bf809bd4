# mipgen's settings and hooks; the outline follows the level's netlist at 54%
# until its RTL freeze
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export MIPGEN_L8_DIR = $(MIPGEN_ROOT)/l8

# repair
# ps past the limits that repair aims for, for margin at sign-off after routing
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 15
