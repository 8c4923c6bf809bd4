=============================
RIME-MIPGEN integration notes
=============================

``mipgen`` is a hard block for the tile store path of the GPU, one instance per path. It
is a flat ASAP7 layout with eight SRAM macros inside, routed on M1 to M7 with its power
grid on M8 and M9. It is built with L = 4 filter lanes and takes a tile in 256 clk_core
cycles. The ports, registers and their behaviour are specified in *RIME-MIPGEN
interface*, and the internal design in *RIME-MIPGEN specification*.

Unless a figure names another run, it comes from run signoff-5 (the sign-off command
with ``--record`` on the layout of the 1.6:1 outline, ``runs/signoff_outline.rst``) or
from ``make views`` and ``make checks`` on that same layout. Release 1.0 (run
release-1.0, ``runs/release_1_0.rst``) rebuilt that layout from a clean clone and
matched every recorded figure, and its views are byte for byte those described here.


Outline
=======

The outline is the die boundary of the LEF and DEF, 1.6:1 with its margins, fixed
with the RTL freeze (*RIME-MIPGEN specification*, section Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - die
     - 225.504 x 140.940 um, 31,782.5 um2, 1.6000:1 (outline goal: at most 31,813 um2)
   * - core
     - 223.344 x 138.780 um, 30,995.7 um2, 4,136 sites by 514 rows
   * - margin
     - 1.08 um between die and core on every side
   * - utilization
     - 53.98% (scan netlist cells 9,406.8 um2 and macros 7,325.6 um2 over the core);
       56.7% with the tree, repair and hold buffers as built (sign-off placement)


Placement
=========

The block is placed unmirrored (R0). Its origin, the die's lower left corner, must lie
on a grid of 0.192 um in x, which is three M7 tracks: the M7 tracks that the block
keeps free are then the top's tracks x = 0.016 + 0.192m um from the origin, the phase
with which the block was built. The origin's y should lie on the same 0.192 um grid,
so that the M4 pins on the west edge (0.048 um pitch) and the M6 pins on the east edge
(0.064 um pitch) fall on the top's tracks. The tile buffer sits against the west edge
and the store unit across a channel from the east edge.

.. list-table:: Pins by edge, as placed in the final DEF
   :header-rows: 1
   :widths: 10 44 8 8 30

   * - Edge
     - Ports
     - Pins
     - Layer
     - Neighbour
   * - west
     - tile_tvalid, tile_tready, tile_tlast, tile_tdata, tile_tuser
     - 276
     - M4
     - tile buffer, adjacent
   * - east
     - mip_tvalid, mip_tready, mip_tlast, mip_tdata, mip_tkeep, mip_tuser
     - 318
     - M6
     - store unit, across a channel
   * - south
     - clk_core, pclk, rst_core_n, presetn, apb_*, scan_*
     - 121
     - M5
     - clock and reset distribution, APB, test controller
   * - north
     - none
     - 0
     -
     -
   * - over the block
     - VDD, VSS
     - 123, 126
     - M9
     - the top's grid, from above

The west pins follow tile_tdata's bit order from south to north. The east pins lie
over the staging SRAMs in the south-east corner. The south pins are grouped around the
middle of the edge, with clk_core at the centre.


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


Supplies and power
==================

The supply pins are the block's M9 straps, VDD and VSS, running north to south over
the whole block, 123 shapes of VDD and 126 of VSS. The top connects its grid to them
from above. The LEF gives their positions.

The block's static drop limit is 2% of the supply on each rail, 14 mV at the typical
corner (0.7 V). The block's own drop, from its M9 pins to its cells and macros with the
pins as ideal supplies, is 0.57% on VDD (4.01 mV) and 0.56% on VSS (3.92 mV), with the
workload's activity and the SRAMs at their budget of 3 mW for each fakeram_256x64 and
4 mW for each fakeram7_64x256 (signoff-5, ir). In the chip the top's drop up to the
block's M9 pins adds to it: the top's grid must reach the block's pins with no more
than the chip's limit less the block's share, 0.6% of the supply, and no more than
1.4% if the chip's limit is the block's 2%.

Power on the workload test (+test=workload, every tile at full rate) at TT, 0.7 V,
25 C is 68.68 mW: 35.37 mW internal, 6.18 mW switching and 1.13 mW leakage in the
standard cells and the SRAMs' Liberty power, of which the SRAMs take 51.30 mW and the
clock network 3.84 mW (signoff-5, power). The SRAM views are typical only, so the SRAM
share is an estimate.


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
core, so pclk must run and presetn must be released for the tile stream to start.
mipgen_1250 and mipgen_l8_b1 meet the reset rows for every clock state: a domain whose
port reset is asserted sends nothing to the other, with or without its clock. The
earlier levels (mipgen, mipgen_eco1, mipgen_l8, mipgen_l8_b0) do not. There a domain
held in reset without its clock drives the other with its power-up state
(*RIME-MIPGEN interface*, section Resets), so a top that uses them runs both clocks
while either reset is asserted and until it has been released. The
port budgets below count from the mean clock arrival at the block's registers.

The block's clock insertion delay, as its Liberty views give it (min_clock_tree_path
and max_clock_tree_path of each clock pin, rising, at the smallest input transition),
and the mean arrival at the registers that sign-off measured:

.. list-table:: Clock insertion delay, ps (make views and signoff-5, same layout)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - clk_core, view min to max
     - pclk, view min to max
     - mean arrival, clk_core / pclk
   * - SS
     - 175.7 to 260.1
     - 85.3 to 95.4
     - 251.3 / 114.1
   * - TT
     - 130.1 to 193.5
     - 63.6 to 70.6
     - 187.2 / 83.0
   * - FF
     - 104.1 to 156.1
     - 51.3 to 56.8
     - 151.2 / 65.2

The two modes' views give the same insertion delay, because the clock tree is the
same in both. The clk_core registers at the west and east ports lie within 8.5 ps of
the mean arrival at SS (sign-off limit 44.45 ps; 8.8 ps in ``make checks``, limit
30 ps).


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
to 15 are clocked by clk_core and hold 926 flops each, chain 16 is clocked by pclk and
holds 226, 15,042 scan flops in all; the four reset-synchronizer flops are not on a
chain (``make flow-check-floorplan`` on the signoff-5 layout). No chain crosses a
clock domain and none holds a lockup latch.

The protocol: the test controller holds scan_mode at 1 through the whole test, which
bypasses both reset synchronizers so that rst_core_n and presetn reach the flops
straight from their ports, and keeps both resets released. It raises scan_en for
shift, at most 100 MHz on both clocks, and lowers it for each capture pulse. Shift
needs 926 clk_core cycles to load every chain. The kit's scan flop has only an
inverted output, so every chain inverts at every flop: a chain of n flops delivers
scan_in inverted n times at scan_out, so chains of 926 and 226 flops pass the loaded
bit through unchanged, with each flop holding the complement of its neighbour's
bit. ``make checks`` shifts a pattern through all 17 chains of the routed netlist
(check scan).


Views
=====

``make views`` builds the hand-off views of the signed-off layout into build/views/,
and ``make views-check`` checks them.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - View
     - File
     - Built from
   * - layout
     - mipgen.gds
     - the routed layout, with the SRAM macros merged by the flow
   * - abstract
     - mipgen.lef
     - the routed database: outline, pins, supply straps, and every used layer blocked
       over the block, with the M7 blockage opened over the reserved tracks
   * - netlist
     - mipgen.v
     - the routed database, with scan, macros as instances, without fill and taps
   * - parasitics
     - mipgen_SS.spef, mipgen_TT.spef, mipgen_FF.spef
     - extraction of the routed layout with the platform's rules; one model, so the
       three files hold the same extraction
   * - timing, functional
     - mipgen_func_SS.lib, mipgen_func_TT.lib, mipgen_func_FF.lib
     - the functional constraints without set_driving_cell, one corner loaded
   * - timing, scan shift
     - mipgen_shift_SS.lib, mipgen_shift_TT.lib, mipgen_shift_FF.lib
     - the shift constraints without set_driving_cell, one corner loaded
   * - constraints
     - mipgen_func.sdc, mipgen_shift.sdc
     - the block's constraints of each mode as applied, port budgets resolved at SS
   * - running-sum report
     - mipgen_running_sums.rpt
     - every level-4 and level-5 running-sum loop at SS, single cycle, with the
       extracted SPEF and 5% OCV, and the exception check
   * - M7 report
     - mipgen_m7.rpt
     - every M7 shape of the final DEF against the reserved tracks

.. list-table:: Liberty corners
   :header-rows: 1
   :widths: 14 20 22 44

   * - Corner
     - Voltage
     - Temperature
     - Standard cells, SRAMs
   * - SS
     - 0.63 V
     - 100 C
     - SS libraries; SRAMs typical, with 10% derate in the constraints
   * - TT
     - 0.70 V
     - 25 C
     - TT libraries; SRAMs typical
   * - FF
     - 0.77 V
     - 0 C
     - FF libraries; SRAMs typical, with 10% derate in the constraints

Each timing view was written in a session with only its own corner loaded, so the fast
view carries the fast clock-to-output. Its setup and hold arcs include the block's 5%
derate, and its delay arcs do not, so the top applies its own derate to them. In the
shift views scan_en and scan_mode are held at 1 and have no arcs; the top holds them at
1 too. The SRAM macros have a typical view only, so the arcs through them are
estimates. ``make views-check`` compares each mode's models with flat timing of the
netlist and SPEF at SS: 1,188 slacks of the stream ports within 0.6 ps (func) and 68
slacks of the scan ports within 0.5 ps (shift), limit 5 ps, with clock-to-output
falling from SS to FF in every model (``runs/signoff_outline.rst``).


Release 1.1
===========

Release 1.1 adds GAMMA, bit 1 of each TARGET_t register, as a functional ECO on the
routed database of release 1.0 (*RIME-MIPGEN specification*, section ECO 1). The top
takes the block as it took 1.0: outline, pins, pin order and power grid are those of
1.0, and ``make check-lef`` compares the 1.1 abstract with the 1.0 one pin by pin. The
figures below come from run release-1.1 (``runs/release_1_1.rst``), its views and its
``make eco-checks``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change for the top
   * - register map
     - TARGET_t bit 1 is GAMMA, read-write, reset 0. In 1.0 the bit read 0 and ignored
       writes, so software that wrote 1 there now gets gamma-space filtering of that
       target's RGBA8 sRGB tiles. Software changes GAMMA between surfaces only.
   * - RTL for simulation
     - 1.0: rtl/ of release 1.0. 1.1: the patched copy that ``make eco-views``
       writes beside the 1.1 views (rtl/ and the file list mipgen_rtl.f). The two
       differ in the register map and in tile_in's admission.
   * - scan
     - 15,066 scan flops: chain 8 holds 942 flops and chain 16 (pclk) 234, the other
       fifteen 926 each. Shift needs 942 clk_core cycles to load every chain. All
       chains still pass the loaded bit through unchanged.
   * - netlist, SPEF, Liberty
     - renewed from the ECO database, by the same rules as for 1.0, with 202 cells
       added and 7 removed inside the block
   * - LEF, GDS outline, pins, supplies
     - unchanged; the LEF is the same file as 1.0's


Release 1.2
===========

mipgen_1250 is the speed grade: release 1.1's function with clk_core at 800 ps
(1,250 MHz) at SS and the reset gating of the handshake, a new layout in release 1.0's
slot (*RIME-MIPGEN specification*, section Speed grade 1,250 MHz). Release 1.2 was its
first layout, without the reset gating. For the top it is a drop-in in the floorplan
and the power grid, and a new set of timing views. The figures below come from run
gating-grade-signoff (``runs/reset_gating.rst``), its views and its ``make
grade-checks``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change for the top
   * - clock
     - clk_core at 800 ps. pclk (5 ns), the shift clocks (10 ns), the uncertainties
       and the port budgets in absolute terms are those of 1.0.
   * - LEF, GDS outline, pins, supplies
     - unchanged; the LEF is the same file as 1.0's, and ``make check-lef-1250`` holds
       its outline, pins, supply pins and open M7 tracks to 1.0's
   * - Liberty, SDC
     - new, both modes at SS, TT and FF, written from the level's database by the same
       rules as for 1.0. The functional SDC has the 800 ps period.
   * - clock insertion delay
     - new tree, mean arrival at or below 1.0's at every corner (table below). The top
       balances its clock to the new figures.
   * - power
     - 73.64 mW on +test=workload at TT (1.1: 68.68 mW), of which 54.01 mW in the
       SRAMs' Liberty power and 1.14 mW leakage; SLVT share 2.99% of 65,309 standard
       cells
   * - scan
     - 15,066 scan flops: chains 0 to 15 hold 927 flops each on clk_core, chain 16
       holds 234 on pclk. Shift needs 927 clk_core cycles to load every chain.
   * - register map, software
     - as in 1.1. A commit is confirmed one clk_core cycle later, and closes 5 pclk
       cycles after its write, within the 12 that the interface gives.
   * - resets
     - either reset may be asserted and released with or without its clock (section
       Clocks and resets); release 1.2 needed both clocks running through a reset
   * - RTL for simulation
     - 1.0: rtl/ of release 1.0. 1.1: the patched copy beside the 1.1 views. 1.2: the
       patched copy that ``make grade-views`` writes beside the 1.2 views (rtl/ and the
       file list mipgen_rtl.f). It differs from 1.1 in the confirm count of
       u_cfg_core and in the reset gating of the handshake in u_apb_regs and
       u_cfg_core.

.. list-table:: Clock insertion delay of mipgen_1250, ps (views and sign-off of run gating-grade-signoff)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - clk_core, view min to max (1.0)
     - pclk, view min to max (1.0)
     - mean arrival at clk_core registers (1.0)
   * - SS
     - 172.7 to 239.7 (175.7 to 260.1)
     - 65.5 to 80.2 (85.3 to 95.4)
     - 238.7 (251.3)
   * - TT
     - 131.6 to 181.4 (130.1 to 193.5)
     - 49.2 to 59.5 (63.6 to 70.6)
     - 178.1 (187.2)
   * - FF
     - 108.3 to 148.2 (104.1 to 156.1)
     - 39.8 to 48.0 (51.3 to 56.8)
     - 144.2 (151.2)

The clk_core registers at the west and east ports lie within 8.8 ps of the mean
arrival at SS (sign-off limit 40 ps at 800 ps; 10.1 ps in ``make grade-checks``,
limit 30 ps).


Eight-lane level mipgen_l8
==========================

mipgen_l8, release 1.3, is release 1.1's function with eight lanes at 889 ps: a tile in
128 cycles, 36 GB/s in (*RIME-MIPGEN specification*, section Eight-lane level). It is not
a drop-in for the 1.0 slot. Its outline is its own, with the pins on the same edges and
in the same order as 1.0. ``make l8-views`` writes its hand-off set into
``build/l8/views`` by the rules of the Views section, with the patched RTL and its file
list (rtl/, mipgen_rtl.f), and ``make l8-views-check`` checks it at SS, TT and FF. The
figures below come from sign-off runs l8-signoff-2 (recorded) and l8-signoff-3 (release
bars), the views of run l8-views-2 and ``make l8-checks`` (``runs/l8_closure.rst``), and
run release-1.3 rebuilt that layout bit for bit (``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change for the top
   * - outline
     - die 235.872 x 147.420 um (34,772.3 um2, 1.6:1), core 1.08 um inside it; the M7
       reservation as in 1.0, and the block must still be placed at an x that is a
       multiple of 0.192 um
   * - throughput
     - a beat in every cycle with mip_tready high; the last output beat of a tile comes
       at most 128 cycles after its last input beat (*RIME-MIPGEN interface*, section
       Lane count)
   * - power
     - 80.74 mW on +test=workload at TT (1.1: 68.68 mW), of which 51.37 mW in the SRAMs'
       budget and 1.14 mW leakage; static drop VDD 0.50%, VSS 0.63% with ideal supplies
   * - register map, software
     - as in 1.1
   * - LEF, GDS
     - new: the level's outline, pins at 1.0's edges and order on M4 (west), M6
       (east) and M5 (south), VDD and VSS on M9, every used layer blocked over the
       block but the reserved M7 tracks
   * - Liberty, SDC, SPEF
     - new, both modes at SS, TT and FF, each model written in a session with its
       own corner alone. The models time the inputs of a gate that carry one signal
       one by one, as sta and the sign-off command do; with the layout tool's default
       (switching together) the model of tile_tuser[15] was 6.8 ps slower than flat
       timing at SS. Models against flat timing: within 0.6 ps (func, 1,188 slacks)
       and 0.5 ps (shift, 68 slacks) at SS, TT and FF, limit 5 ps.
   * - clock insertion in the views
     - clk_core at SS 180.2 ps early to 266.4 ps late (TT 135.5 to 201.8, FF 109.9 to
       168.2), pclk at SS 65.3 to 84.6 ps (TT 49.6 to 62.9, FF 40.7 to 51.1); first
       slew index, both edges. The top balances its clock to these figures.
   * - RTL for simulation
     - the patched copy that ``make l8-views`` writes beside the views; it differs
       from 1.1 only in the default of LANES, 8
   * - scan
     - 15,662 scan flops: chains 0 to 15 on clk_core, twelve of 964 flops and four of
       965, chain 16 of 234 on pclk (``make l8-checks`` in run release-1.3). Shift
       needs 965 clk_core cycles to load every chain; the protocol is 1.0's.
   * - running sums, M7
     - ``mipgen_running_sums.rpt`` (level 4 +83.8 ps with the views' extraction at SS)
       and ``mipgen_m7.rpt`` (1,229 reserved tracks, 127,976 M7 shapes, 0 faults)

.. list-table:: Mean clk_core and pclk arrival of mipgen_l8, ps (sign-off clocks of l8-signoff-1)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - clk_core registers
     - pclk registers
     - release 1.0, clk_core
   * - SS
     - 255.7
     - 94.3
     - 251.3
   * - TT
     - 190.9
     - 68.7
     - 187.2
   * - FF
     - 154.4
     - 54.2
     - 151.2

The clk_core port registers lie within 10.4 ps of the mean arrival at SS by sign-off
(limit 44.45 ps) and within 11.3 ps by ``make l8-checks`` (limit 30 ps). The eight SRAM
clock pins lead the register mean by 49.4 ps on average.

Stepping B0, mipgen_l8_b0
=========================

mipgen_l8_b0, release 1.4, is stepping B0 of the eight-lane block: A0 (release 1.3)
respun on all layers with spare cells and an ID register (*RIME-MIPGEN
specification*, section Stepping B0 with spare cells). It drops into A0's place with
no change at the top: the outline, pins, pin order, M8 and M9 grid and open M7 tracks
are A0's, and the sign-off's frozen table holds them against A0's final DEF. The top
must still time B0 with B0's own views, since every cell, the tree and the signal
wiring are new. ``make b0-views`` writes the hand-off set into ``build/b0/views`` by
the rules of the Views section, with the patched RTL, its file list and the spare list
(``mipgen_spares.txt``: instance, cell, place and orientation of every spare and
opposite tie), and ``make b0-views-check`` checks it at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change for the top
   * - outline, pins, power grid
     - none: A0's, held by the frozen table and by ``make check-lef-b0`` (B0's
       abstract against A0's: outline, pins and open reserved M7 tracks)
   * - register map, software
     - ID at 0x014 reads 0x4D470100 (part 0x4D47, layer revision 0x01, metal
       revision 0x00) without apb_pslverr; A0 answers 0x014 with apb_pslverr
   * - clock insertion
     - mean clk_core arrival within 10 ps of A0's (table below); the top keeps A0's
       balance, and times B0 with its views
   * - spares
     - 73 clusters of 15 cells, 1,095 cells, leakage only; listed in
       ``mipgen_spares.txt``. A metal-only change uses them and changes no base layer
   * - power
     - 80.36 mW on +test=workload at TT (A0: 80.74 mW), 1.14 mW of it leakage, of
       which the spares draw 1.1 uW; static drop VDD 0.55%, VSS 0.72% with ideal
       supplies
   * - scan
     - as A0: 15,662 scan flops, chains 0 to 15 on clk_core (twelve of 964 flops and
       four of 965), chain 16 of 234 on pclk. The 73 spare flops are on no chain.
   * - RTL for simulation
     - the patched copy that ``make b0-views`` writes beside the views, with
       rtl/mipgen_tie.v, whose two tie cells the simulation takes from the kit's
       cell models

.. list-table:: Mean clk_core and pclk arrival of B0 against A0, ps (sign-off clocks of run b0-signoff-layout-3)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - B0 clk_core
     - A0 clk_core
     - B0 pclk
     - A0 pclk
   * - SS
     - 257.9
     - 255.7
     - 110.0
     - 94.3
   * - TT
     - 192.9
     - 190.9
     - 79.9
     - 68.7
   * - FF
     - 156.4
     - 154.4
     - 62.9
     - 54.2

B0's clk_core tree ends in one buffer ahead of its root, placed by the layout to bring
the mean arrival to A0's. The pclk tree is deeper than A0's by one level (24 buffers
against 15), so pclk arrives 9 to 16 ps later; the APB budgets of 2.5 ns leave that
unseen at the top. The clk_core port registers lie within 21.3 ps of the mean arrival by
``make b0-checks`` (limit 30 ps), against A0's 11.3 ps, because B0's tree has more skew.


Stepping B1, mipgen_l8_b1
=========================

mipgen_l8_b1 is stepping B1 of the eight-lane block: ECO 2 and the reset gating of the
handshake (*RIME-MIPGEN specification*, section Stepping B1). Release 1.5 made ECO 2 in
metal only on B0's layout; the level is now laid out anew on all layers with B0's flow
and spare plan, and drops in where A0 and B0 stood. The top keeps B0's LEF and pins,
and times B1 with B1's own views. ``make b1-views`` writes the hand-off set into
``build/b1/views`` by the rules of the Views section, and ``make b1-views-check``
checks it at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change for the top
   * - outline, pins, power grid, LEF
     - none. The frozen table holds A0's ports, pins, pin order, outline and M8 and
       M9, and ``make check-lef-b1`` compares B1's outline, pins, supply pins and
       open M7 tracks with A0's, as ``make check-lef-b0`` does for B0.
   * - masks
     - all, a new layout
   * - register map, software
     - format code 3 is RGBX8 UNORM, processed as RGBA8 UNORM with its fourth byte
       filtered as alpha, and ERROR.FORMAT is never set. ID at 0x014 reads
       0x4D470200 (layer revision 0x02, metal revision 0x00). See below.
   * - resets
     - either reset may be asserted and released with or without its clock (section
       Clocks and resets)
   * - Liberty, SDC, SPEF, netlist, GDS
     - new, written from B1's layout by the same rules as B0's, both modes at SS, TT
       and FF
   * - clock tree
     - new. Its mean clk_core arrival is held within 10 ps of A0's at SS, TT and FF
       (``make b1-checks``), so the top keeps its balance.
   * - spares
     - B0's plan, 72 clusters of 15 cells (1,080 cells), none used.
       ``mipgen_spares.txt`` lists them.
   * - scan
     - 17 chains as in B0, stitched anew by placement
   * - RTL for simulation
     - the patched copy that ``make b1-views`` writes beside the views. It differs
       from B0's in tile_in's admission and format error, in keep attributes on the
       format-error pulse registers, in the ID and in the reset gating of the
       handshake.

Software sees B1 through code 3. A code-3 tile on A0 or B0 is a format error, is
consumed and writes nothing, and turns off its target's cross-tile levels until the
next error-free tile (0,0). On B1 an error-free code-3 tile writes its pyramid as an
RGBA8 UNORM tile would, and a code-3 tile that completes a cross-tile block encodes it
as RGBA8 UNORM. A code-3 tile with a tlast or order error still reports that error and
writes nothing. Software that must run on both steppings can tell them apart by ID
(*RIME-MIPGEN interface*, section Registers).

.. list-table:: Hand-off files of B1 in build/b1/views
   :header-rows: 1
   :widths: 24 42 34

   * - View
     - File
     - Note
   * - layout
     - mipgen.gds
     - B1's GDS, with the SRAM macros merged
   * - abstract
     - mipgen.lef
     - B0's statements, with the two supply pins in another order
   * - netlist
     - mipgen.v
     - from B1's database
   * - parasitics
     - mipgen_SS.spef, mipgen_TT.spef, mipgen_FF.spef
     - extraction of B1's layout
   * - timing, functional
     - mipgen_func_SS.lib, mipgen_func_TT.lib, mipgen_func_FF.lib
     - one corner loaded for each
   * - timing, scan shift
     - mipgen_shift_SS.lib, mipgen_shift_TT.lib, mipgen_shift_FF.lib
     - one corner loaded for each
   * - constraints
     - mipgen_func.sdc, mipgen_shift.sdc
     - B0's constraints as applied
   * - running-sum report
     - mipgen_running_sums.rpt
     - the level-4 and level-5 loops at SS
   * - M7 report
     - mipgen_m7.rpt
     - M7 shapes against the reserved tracks
   * - RTL for simulation
     - rtl/, mipgen_rtl.f
     - the patched RTL and its file list
   * - spare list
     - mipgen_spares.txt
     - every spare and opposite tie, the used ones marked with their role

The set of files is B0's. B0's final DEF carries 40 markers of openroad's rule check in
the box around the changed nets, and B1 carries the same 40 and no new one. Their cause
is recorded in ``runs/b0_markers.rst``.
