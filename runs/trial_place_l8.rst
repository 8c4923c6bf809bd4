==============================
Trial placement at eight lanes
==============================

The first netlist (eight lanes, 68,821 cells, RTL just before b47804f) was taken
through the floorplan, scan insertion and timing-driven global placement with
repair, on the designed floorplan, to try the flow's hooks at full size.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - die
     - 235.33 x 147.96 um
   * - core
     - 233.17 x 145.80 um
   * - utilization, scan cells and macros over core
     - 53.96% (11,018 um2 of scan-netlist cells, 7,326 um2 of macros)
   * - WNS, TNS at SS (placement parasitics, ideal clocks)
     - -38.3 ps, -93.9 ps
   * - placed cells
     - 76,262 (72,376 logic, of them 15,493 flops and 2,257 buffers, and 3,886 taps)
   * - scan
     - 15,489 flops swapped, 16 clk_core chains of 953 or 954 flops, one pclk chain of 226
   * - trial global route
     - no overflow, 18.9% of the resources used; M7 loses 33.5% of its capacity to the
       reserved tracks, as intended
   * - floorplan check, M7 check
     - 83 checks passed; 115,974 M7 shapes, no fault

The worst paths ended in lane_sum's beat sums. The run showed that the hooks work at
full size, and that timing was within the 5% asked of placement. It decided nothing
else: the lane count was then set to four (lanes.rst), which re-sizes the outline.
