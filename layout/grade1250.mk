# mipgen_1250 laid out with the reset gating of the handshake: release 1.2's
# settings, with the buffers of the interface inputs restored after the tree
include $(dir $(lastword $(MAKEFILE_LIST)))../grade1250/config.mk

export MIPGEN_LAYOUT_DIR = $(MIPGEN_ROOT)/layout

# clock tree
# At 800 ps the setup repair turned tile_tvalid's port buffer into an inverter,
# and the repair after the tree removed that inverter, so the port met logic.
export POST_CTS_TCL = $(MIPGEN_LAYOUT_DIR)/port_buffers.tcl
export MIPGEN_PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL
