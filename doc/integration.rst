=============================
RIME-MIPGEN integration notes
=============================

``mipgen`` is a hard block for the tile store path of the GPU, one instance per path. It
is a flat ASAP7 layout with eight SRAM macros inside, routed on M1 to M7 with its power
grid on M8 and M9. It is built with L = 4 filter lanes and takes a tile in 256 clk_core
cycles. Its outline is fixed at RTL freeze: a die of 224.856 x 141.480 um with a core
of 222.696 x 139.320 um, 1.08 um inside it on every side (*RIME-MIPGEN
specification*, section Floorplan). The ports, registers and
their behaviour are specified in *RIME-MIPGEN interface*, and the internal design in
*RIME-MIPGEN specification*.


Placement
=========

The block is placed unmirrored (R0). Its x must be a multiple of 0.192 um, which is
three M7 tracks, so that the M7 tracks that the block keeps free fall on the top's M7
tracks. Its y should be a multiple of 0.192 um as well, so that the M4 pins on the west
edge (0.048 um pitch) and the M6 pins on the east edge (0.064 um pitch) fall on the
top's tracks. The tile buffer sits against the west edge and the store unit across a
channel from the east edge.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Ports
     - Layer
     - Neighbour
   * - west
     - tile_tvalid, tile_tready, tile_tlast, tile_tdata, tile_tuser
     - M4
     - tile buffer, adjacent
   * - east
     - mip_tvalid, mip_tready, mip_tlast, mip_tdata, mip_tkeep, mip_tuser
     - M6
     - store unit, across a channel
   * - south
     - clk_core, pclk, rst_core_n, presetn, apb_*, scan_*
     - M5
     - clock and reset distribution, APB, test controller
   * - north
     - none
     -
     -

The south pins are grouped around the middle of the edge, with clk_core at the centre.


M7 reservation
==============

Every third M7 track over the block is kept free for the shader-to-L2 buses of the
top. Counted from the block's left edge, these are the tracks at
x = 0.016 + 0.192m um. The block draws no shape within 0.048 um of their centre
lines, and its own M7 shapes, power via pads included, are all of the minimum width
(0.032 um) and centred on the other tracks. The top routes on the reserved tracks with
minimum-width wires, which then keep the 0.032 um spacing that narrow M7 shapes need.
A wider top wire would need 0.072 um and does not fit. The top routes no other signal
over the block. The block's LEF leaves the reserved tracks open to the top's router.


Supplies
========

The supply pins are the block's M9 straps, VDD and VSS, running north to south over
the whole block. The top connects its grid to them from above. The LEF gives their
positions.

The block's static drop limit is 2% of the supply on each rail, 14 mV at the typical
corner (0.7 V). This figure covers only the block's own drop, from its M9 pins to its
cells and macros, and was analysed with 3 mW for each fakeram_256x64 and 4 mW for each
fakeram7_64x256. In the chip the top's drop up to the block's M9 pins adds to it, so
the chip-level limit is shared out between the levels. The top's grid must reach the
block's pins with no more than the chip's limit less the block's 2%.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Port
     - Functional
     - Requirement
   * - clk_core
     - 1,125 MHz (889 ps)
     - free-running, jitter within the 27 ps setup and 8 ps hold uncertainty, 10 ns
       in scan shift
   * - pclk
     - 200 MHz (5 ns)
     - free-running, asynchronous to clk_core, jitter within the 150 ps setup and 8 ps
       hold uncertainty, 10 ns in scan shift
   * - rst_core_n
     - async, active low
     - may be asserted and released at any time, with or without a clock
   * - presetn
     - async, active low
     - may be asserted and released at any time, with or without a clock

The two resets are independent, and each domain synchronizes its own. After a core
reset the block accepts tiles only once the APB side has copied the setting into the
core, so pclk must run and presetn must be released for the tile stream to start. The
block's Liberty views carry its clock insertion delay, and the port budgets below
count from the mean clock arrival at the block's registers.


Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Ports
     - Outside the block
     - Minimum
     - Drive and load
   * - tile_*
     - 400 ps
     - 0
     - BUFx4_ASAP7_75t_L, 4 fF
   * - mip_*
     - 445 ps
     - 0
     - BUFx4_ASAP7_75t_L, 10 fF
   * - apb_*
     - 2.5 ns
     - 0
     - BUFx4_ASAP7_75t_L, 4 fF
   * - scan_*
     - half the period of the port's clock
     - 0
     - BUFx4_ASAP7_75t_L, 4 fF
   * - every port in scan shift
     - 5 ns
     - 0
     - BUFx4_ASAP7_75t_L, 4 fF

The outside delay is the share that the top may spend between its register and the
block's pin, or between the block's pin and its register, counted from the mean clock
arrival at the block's registers. Every stream and APB port of the block is
registered, so no path runs through the block from one port to another.


Scan
====

The block has 17 scan chains. Chain i runs from scan_in[i] to scan_out[i]. Chains 0
to 15 are clocked by clk_core and chain 16 by pclk, so no chain crosses a clock
domain and none holds a lockup latch. The test controller holds scan_mode at 1
through the whole test and raises scan_en during shift, which runs at 100 MHz on both
clocks. With scan_mode at 1 the reset synchronizers are bypassed. The
scan flop of the kit has only an inverted output, so every chain inverts at every
flop. The length and the polarity of each chain are reported by the scan stitching
step.


Views
=====

``make views`` builds the hand-off views of the signed-off layout into build/views/.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - File
     - Content
   * - layout
     - build/views/mipgen.gds
     - full layout with the SRAM macros merged
   * - abstract
     - build/views/mipgen.lef
     - outline, pins, supply straps, obstructions with the reserved M7 tracks open
   * - timing, slow
     - build/views/mipgen_SS.lib
     - SS, 0.63 V, 100 C
   * - timing, typical
     - build/views/mipgen_TT.lib
     - TT, 0.7 V, 25 C
   * - timing, fast
     - build/views/mipgen_FF.lib
     - FF
   * - netlist
     - build/views/mipgen.v
     - routed netlist with scan, macros as instances
   * - parasitics
     - build/views/mipgen_SS.spef, _TT, _FF
     - extracted from the routed layout, one file for each timing view
   * - constraints
     - build/views/mipgen_func.sdc, build/views/mipgen_shift.sdc
     - the block's constraints for each mode

Each timing view was written in a session with only its own corner loaded, from the
functional constraints without set_driving_cell. Its setup and hold arcs include the
block's 5% derate, and its clock-to-output arcs do not, so the top applies its own
derate to them. The SRAM macros have a typical view only, so the arcs through them are
estimates. Only the functional mode has timing views. The abstract blocks every layer
that the block uses over its whole area, except that M7 is blocked in strips that
leave 0.048 um open on each side of every reserved track.
