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

# placement
# B1's accumulators reach 98.5 um, and B0's 5 um margin put the box's top edge at
# 103.5 um, inside the halo of the partial-sum SRAMs above it (from 102.3 um). The
# clusters that reach the box's upper part then found no free rows, and the core
# point at 67.8 101.8 um lay 26.8 um from a BUFx2 against B0's 18.56 um. A margin of
# 2.5 um leaves free rows between the box and the halo.
export MIPGEN_SPARE_LOOP_MARGIN = 2.5

