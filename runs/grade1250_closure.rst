mipgen_1250 closure at 800 ps
=============================

The level's layouts are built by ``make grade-finish`` from its synthesis at 800 ps
(``make grade-synth``) in release 1.0's outline, with mipgen's hooks and settings
(``grade1250/config.mk``). Floorplan to GDS takes about two minutes at 8 threads. Every
sign-off figure below is from the slow corner with extracted parasitics, 5% OCV and
27 ps of setup uncertainty, read by the sign-off command, unless named otherwise.

Synthesis at the real period
----------------------------

The patched RTL synthesized with the released script and the level's constraints
gives 55,433 cells, 55,425 of them standard cells, against 55,238 for release 1.1 at
889 ps (+0.4%). The share of SLVT cells in the netlist rose from 2.7% to 3.9%. The
floorplan counts 9,436.9 um2 of cells with every flop as its scan replacement and
7,325.6 um2 of SRAMs, 54.08% of the 1.0 core (release 1.0: 53.98%).

Reading before any change
-------------------------

The first layout (run grade-place-1, placement only, ideal clocks, parasitics estimated
from placement, ``scripts/report_classes.tcl``) and the same layout routed and read by
the sign-off command's slack check (run grade-t1, ``build/grade1250/so-t1``) gave the
worst setup slack by path class at SS as follows.

.. list-table::
   :header-rows: 1

   * - class
     - placed, ideal clocks (ps)
     - routed, sign-off (ps)
     - worst path when routed
   * - encode lanes
     - +35.0
     - +22.0
     - g_level2[0] middle_2[7] to out_texel[8] (srgb threshold, stage 3)
   * - reduce
     - +56.3
     - +42.0
     - op_pair_q to l1_sum_q
   * - lane sums
     - +36.5
     - +49.6
     - low_q to sum_quad_q
   * - level-5 running sum
     - +90.0
     - +66.2
     - l5_sum_q[0] to l5_sum_q[24]
   * - level-4 running sums
     - +85.6
     - +80.6
     - op_beat_q to l4_sum_q
   * - mip output
     - +126.1
     - +37.4
     - mip_tready to the output clock gate's enable
   * - core reset to mip_tvalid
     - +98.0
     - +83.7
     - reset_stage2_n through the port gating
   * - tile input
     - +127.0
     - +57.2
     - tile_tvalid to the head clock gate's enable

The plan of fixes, in order of cost, each to be taken only on a report of this level:
synthesis and repair at 800 ps from the first run; the clock tree steered so that no
skew works against the running sums and the encode lanes, with the port registers
within 30 ps of the mean arrival; SLVT on the critical paths; placement of the encode
and reduce datapaths by their flow; and RTL last, as the level's own patch. The first
was in place from the start, and the reading above is its result.

The estimate for the level plan came from the 1.0 layout moved to 800 ps: an encode
lane needing 839 ps, the level-4 loop at -10 ps and the level-5 loop at +3 ps.
Synthesized and repaired at 800 ps, the same logic meets the period with every class
positive, so the first fix of the plan closed the level. Both running sums stay single
cycle with no exception (the loop report names every exception of the constraints).

The first route also showed a fault of the flow constraints, not of the design: with
scan_en left free for hold repair of the shift paths, the paths from scan_en into
pclk registers fell under the crossing bound of one clk_core period and missed it by
up to 64.7 ps, and repair spent 12.2 ns of TNS on them. Those paths exist only in shift
mode, which sign-off times at 10 ns, so the flow constraints bound them by 5 ns
(``grade1250/mipgen_1250_flow.sdc``). Sign-off reads the level's own constraints and
never sees that line.

Clock tree
----------

The tree is built by the flow's own rules, bounded to 25 ps of skew, with the SRAMs'
earlier tap of mipgen. In run grade-t1 the mean arrival at the registers was 238.2 ps
at SS, 176.3 ps at TT and 141.8 ps at FF, below release 1.0's 251.3, 187.2 and 151.2 ps,
and the port registers lay within 7.2 ps of the mean. The tree does not work against
the running sums, which keep 66 ps and more. On the worst encode lane the capture
register's clock arrives 39 ps before the launch register's at SS, of which about
23 ps is the 5% derate on the two branches, since the stage's two gated branches
leave the tree at different leaves.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS (ps)
     - hold FF (ps)
     - cell area (um2)
     - kept
   * - grade-t1
     - none, flow constraints mended
     - +22.0
     - +8.6
     - 17,651
     - base
   * - grade-steer
     - a BUFx2 ahead of each encode lane's stage-3 clock gate (useful skew of about
       15 ps for the worst class; the lane outputs keep over 340 ps downstream)
     - +14.1 (flow's report, against +14.4)
     - +3.2 (flow's report)
     - 17,651
     - no
   * - grade-margin-1
     - repair to 20 ps of setup margin
     - +33.5
     - +4.5
     - 17,655
     - no
   * - grade-margin-2
     - repair to 20 ps of setup and 15 ps of hold margin
     - +33.7
     - +7.3
     - 17,744
     - yes

Repair brings every failing path to about the margin it aims for and stops, so the
routed slack follows the setting rather than the tree: the steered lanes ended at the
same slack as before, and the buffers were taken out again. Aiming repair 20 ps past
the period gave 11.7 ps more setup slack for 0.2% of area; the hold margin had to rise
with it, since the new sizes moved the fast-corner hold of the scan input paths.
The worst hold path at FF in grade-margin-2 runs from scan_in[15] to the first flop
of chain 15 (+7.3 ps); the worst functional one ends at an SRAM's input (+11.9 ps).

Final reading
-------------

The kept layout, read with the parasitics of its whole sign-off (run signoff-1250-1,
``build/signoff/mipgen_1250``), by the same script:

.. list-table::
   :header-rows: 1

   * - class
     - grade-t1 (ps)
     - signoff-1250-1 (ps)
   * - encode lanes
     - +22.0
     - +33.7
   * - mip output
     - +37.4
     - +45.8
   * - cross-tile
     - +46.1
     - +50.4
   * - lane sums
     - +49.6
     - +51.2
   * - reduce
     - +42.0
     - +54.8
   * - level-5 running sum, any path into it
     - +66.2
     - +62.0
   * - level-4 running sums, any path into them
     - +80.6
     - +85.9
   * - core reset to mip_tvalid
     - +83.7
     - +104.8

Timed as single-cycle loops alone (``make grade-checks``), the running sums keep
+90.9 ps (level 4) and +75.2 ps (level 5).

Not tried, since the level met its period with margin after the first fix: SLVT on
critical paths beyond what repair chose, placement guides for the encode and reduce
datapaths, and RTL changes for timing.
