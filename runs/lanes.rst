==================
Choice of L, lanes
==================

The lane count L was set from the first synthesis of the full RTL at both values,
with the functional constraints at 889 ps, the SS libraries of the LVT and SLVT cells
and the two SRAMs as black boxes. The rule is to come nearest 50,000 placed cells.

.. list-table::
   :header-rows: 1

   * - L
     - RTL
     - cells
     - logic cells
     - flops
     - area, um2 (macros 7,326)
     - SLVT share
     - worst slack, ideal clocks
   * - 8
     - 06d3085
     - 70,520
     - 70,341
     - 15,641
     - 17,059
     - 1.8%
     - -103 ps
   * - 4
     - 828c9d4
     - 55,198
     - 55,134
     - 15,045
     - 15,462
     - 2.3%
     - -69 ps

At L = 8 the unpack unit alone took 12,961 cells, nearly all of it the 24 copies of
the sRGB decode table, and the encode block 22,556 cells in seven lanes. At L = 4
these fall to 6,438 and 14,870 cells. Placement adds taps, repair buffers and the
scan enable tree: the trial placement at L = 8 (trial_place_l8.rst) had 76,262
placed cells for 68,821 synthesized. L = 4 is therefore nearer 50,000 placed cells,
and the block is built at L = 4, with 256 cycles a tile.

The worst paths of both syntheses run from the texel registers of tile_in through
an sRGB decode table into unpack's output register; the estimate uses ideal clocks
and wires by fan-out, before any repair.

The flops outnumber the plan's estimate because the level-1 buffer and the row
partial sums are built as shift lines, and because every QN-only flop of the kit
needs an inverter, which adds 12,856 inverters at L = 4.
