==========================
Closure of stepping B0
==========================

B0 is laid out by A0's flow and hooks with two hooks of its own: b0/spares.tcl, after
scan stitching, places the spare clusters and the opposite ties of the metal-revision
bits, and b0/post_cts.tcl holds the clk_core insertion to A0's. Three layouts decided
the design. Each runs in 1 min 40 s to 4 min at 8 threads, and each was judged by
sign-off's layout and timing checks (bench, coverage and mutants aside, which the bench
patch was still settling).

First layout
============

The first spare placement dropped each cluster on the nearest free sites of its grid
point. Legalization then pushed lane_sum's pair-sum adders aside by 11 to 13 um, the
path u_unpack.lin_q[58] to u_lane_sum.pair_q[66] fell to -126 ps at placement, and the
tree builder answered with a shorter tree (727 buffers, depth 6 to 8) whose mean
clk_core arrival was 249.2 ps by the project's clock check against A0's 276.2 ps by the
same measure, 27 ps short. The spare flop was not the cause: with it removed the tree
was the same. Each cluster now goes within 3 um and 8 rows of its grid point where it
covers the least placed-cell area. Run b0-layout-1 then gave a tree of 1,269 buffers,
depth 7 to 9, and by sign-off (``--only slack,clocks``)::

   setup +43.4 / +148.3 / +207.3 ps, hold +28.5 / +18.2 / +11.1 ps at SS / TT / FF
   mean clk_core arrival 257.5 / 190.6 / 153.1 ps (A0 255.7 / 190.9 / 154.4)

The flow's tie repair also renamed the eight metal-revision ties after their loads;
b0/floorplan.tcl sets them and their nets dont_touch after the speed grade's floorplan
hook, so they keep their names. Spare flops under the grid's via stacks were refused by
detailed placement, so flops keep clear of them.

Reach
=====

The spare check measures, for each spare type, the farthest point of the core outside
the macros and their halos from the nearest spare of that type. On run b0-layout-1 it
failed: 43.2 um in the channel between the two west partial-sum SRAMs, 30.8 um between
the accumulators' box and the SRAM halos, against 18.56 um, a quarter above the half
diagonal of the grid. The grid had left out the 26 points that fell in an SRAM halo or
the box. b0/spares.tcl now adds a cluster at the farthest point while any point is more
than 16.5 um from every cluster, moved out of the box to its nearest edge and placed
where it covers the least area. That added 17 clusters, 73 in all, and the check reads
16.96 um.

The clock insertion
===================

Run b0-layout-2, with the reach clusters, gave by sign-off (run b0-signoff-layout-2)::

   setup +34.0 / +158.3 / +213.1 ps, hold +26.8 / +18.9 / +8.5 ps at SS / TT / FF
   mean clk_core arrival 233.9 / 175.6 / 143.1 ps, against A0's 255.7 / 190.9 / 154.4

The tree builder had again built the short tree (744 buffers, depth 6 to 8, latency
241.8 to 257.9 ps at the tree step against 272.4 to 282.6 ps on b0-layout-1), now
21.8 ps short at SS, beyond the 10 ps that the top allows. Its insertion follows small
changes of placement that cannot be steered by the spare placement, so b0/post_cts.tcl
measures the mean register arrival right after the tree, with the flow's placement
parasitics, and places BUFx4 buffers ahead of the root buffer clkbuf_0_clk_core while
the tree lacks more than half a buffer of A0's mean by the same measure. That measure
gave 291.8 ps on A0's tree, 293.1 on b0-layout-1 and 270.7 on b0-layout-2, 36 ps above
sign-off's figure in each, so A0's 291.8 ps is the target. On run b0-layout-3 the tree
read 262.7 ps, one buffer brought it to 287.9 ps, and 296.1 ps once the memories were
hung and repair done. By sign-off (run b0-signoff-layout-3)::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   setup +24.6 / +145.6 / +203.5 ps, hold +12.7 / +5.0 / +1.5 ps at SS / TT / FF
   mean clk_core arrival 257.9 / 192.9 / 156.4 ps, +2.2 / +2.0 / +2.0 ps from A0's

.. list-table:: The three layouts, sign-off figures in ps
   :header-rows: 1

   * - run
     - clusters
     - tree buffers
     - setup SS
     - hold SS / FF
     - mean clk_core arrival SS
     - clock skew
   * - b0-layout-1
     - 56
     - 1,269
     - +43.4
     - +28.5 / +11.1
     - 257.5
     - 25.3
   * - b0-layout-2
     - 73
     - 744
     - +34.0
     - +26.8 / +8.5
     - 233.9
     - 
   * - b0-layout-3
     - 73
     - 744 and one pad buffer
     - +24.6
     - +12.7 / +1.5
     - 257.9
     - 44.9

The short tree keeps more skew than A0's (44.9 ps against 22.8 ps by sign-off), and the
pad moves every register's clock later against the ports. The worst hold at FF, +1.5 ps
in both modes, is scan_in[15] into the first flop of chain 15 (u_drain.land0_q[2]), an
input path that the later clock shortens; port registers lie within 21.3 ps of the
mean arrival by ``make b0-checks`` (limit 30 ps). Both are met, with less margin than
A0's.

The project checks on this layout (``make b0-checks`` with the parasitics and report of
run b0-signoff-layout-3) passed 10 of 10: the scan shift through all 17 chains (15,662
flops, the 73 spare flops on none), reset, clock tree, SLVT (1.81%), M7 (0 faults in
130,876 shapes), loops (level 4 +84.6 ps, level 5 +93.9 ps), floorplan (54.23% with the
spares, cap 55%), spares, metal revision and arrival.

Rebuild
=======

An empty build of commit 9945211 on a clean clone gave B0's synthesized and final
netlists and final DEF equal to the working build's, and runs/release_1_4.sha256 holds
their checksums (``scripts/release_checksums.sh 1.4``).

Open
====

- Hold at FF is +1.5 ps and clock skew 44.9 ps, against A0's +12.7 ps and 22.8 ps.
  A tree as long as A0's with its skew was built only on b0-layout-1's placement.
- The pad buffer's step at the root is about 25 ps, so the mean arrival can only be
  set within about half of that by the measure used.
