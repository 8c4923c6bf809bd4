===========================
Placement at four lanes
===========================

The four-lane netlist (RTL 828c9d4, 55,198 cells) was placed twice on the designed
floorplan, with the same hooks, differing only in the threshold flavors offered to the
flow.

.. list-table::
   :header-rows: 1

   * - item
     - LVT, RVT and SLVT offered
     - LVT and SLVT offered
   * - die, core
     - 224.75 x 141.48 um, 222.59 x 139.32 um
     - same
   * - utilization, scan cells and macros over core
     - 53.92% (9,396 um2 of scan-netlist cells, 7,326 um2 of macros)
     - same
   * - RVT cells after placement
     - 36,792
     - 0
   * - WNS, TNS at SS, placement parasitics, ideal clocks
     - -99.3 ps, -202 ps
     - +44.9 ps, 0
   * - minimum period of clk_core
     - 988 ps
     - 844 ps
   * - placed cells
     - not counted
     - 61,835 (60,996 LVT, 831 SLVT, 8 macros); SLVT 1.3%
   * - scan
     - 16 clk_core chains of 925 or 926 flops, one pclk chain of 226; scan_en tree of
       14 branches and 573 leaves
     - same

In the first run the timing-driven global placement judged every path met (its
last estimate of the worst slack was +0.01 ps) and sized 36,792 cells down to RVT on
that estimate. The placed block then missed by 99 ps, on the sRGB encode compare
chain of a level-1 encode lane, built almost wholly of RVT cells. Synthesis had
chosen LVT with some SLVT, and the flow has no reason to offer RVT, so it is no
longer offered (flow/config.mk, ASAP7_USE_VT). The second run met with 45 ps to
spare.

The floorplan check (83 items) and the placed-layout check pass on the second run.
Figures rest on the SRAMs' typical-only Liberty with the 10% derate, so the paths
into and out of them are estimates.
