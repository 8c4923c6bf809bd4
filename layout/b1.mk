# mipgen_l8_b1 laid out anew with the reset gating: B0's settings, hooks and
# spare plan, with a root pad of less delay
include $(dir $(lastword $(MAKEFILE_LIST)))../b0/config.mk

# clock tree
# A BUFx4 pad adds about 25 ps at SS, more than the 10 ps that the mean arrival
# may lie from A0's either way, so one pad can overshoot: B1's first layout lacked
# 9.3 ps, took one pad and ended 11.6 ps late at sign-off. Into the root's BUFx12
# the kit's SS models give 20.3 ps for BUFx12f against 30.7 ps for BUFx4, the least
# of the buffers.
export MIPGEN_CLOCK_PAD_CELL = BUFx12f_ASAP7_75t_L
