==========================
Route at four lanes to GDS
==========================

The four-lane netlist (RTL 828c9d4) went through the clock trees, global and detailed
routing, fill and GDS, and the sign-off command judged a subset of its checks on the
result: placement, grid, macros, slack, drc, routing and clocks all passed.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup slack at SS, extracted, 5% OCV
     - +24.8 ps; worst paths in the level-1 and shared encode lanes
   * - hold slack
     - +8.4 ps
   * - global route overflow
     - 56 tracks, then 5 after repair, no edge short of tracks
   * - DRC
     - no marker in a judged rule; 32,095 markers in 11 rules that stock blocks also
       break, which the command does not judge; the deck ran on 69 of 345 windows
   * - static drop, typical corner
     - VDD 5.97 mV (0.85%), VSS 5.01 mV (0.72%), against 2%
   * - power, default activity
     - 107 mW, 25.4 mW of it in the SRAMs
   * - die, core, cell area
     - 31,797 um2, 31,011 um2, 10,179 um2

The drop and power figures rest on the SRAMs' typical-only views and the default
activity, so they are estimates. Power, LVS, crossings, structure, gate simulation and
the shift mode were not run. The clock-tree hooks were changed after this run (the
SRAM clock tap), and the route was not repeated with them.
