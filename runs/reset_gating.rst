Reset gating of the commit handshake
====================================

The commit handshake crosses between the domains on four levels: req from pclk, and
ack, need_config and configured from clk_core. Each came straight from a flop that
only its domain's synchronous rst_n clears. With the domain's clock stopped, a port
reset therefore left those flops at their power-up or earlier values, and the other
domain, which takes the sender's reset state across beside them, used them anyway.
Three cases showed it on mipgen_1250 and mipgen_l8_b1:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Seen before the fix
   * - power-up, pclk stopped, presetn low, rst_core_n released, a tile presented
     - req_q at 1: the core captured the power-up target registers, confirmed them,
       and tile_tready rose 9.3 to 9.5 ns after rst_core_n
   * - power-up, clk_core stopped, rst_core_n low, presetn released
     - STATUS 0x7 (0x5 to 0xF by power-up state), every TARGET_t write ended with
       apb_pslverr, and the commit later carried the register defaults
   * - COMMIT written with the core in reset, pclk stopped, presetn asserted,
       rst_core_n released
     - the core confirmed the open commit with presetn low, and tile_tready rose
       9.3 to 9.5 ns after rst_core_n, on every try

Fix
---

crossing/rtl.patch gates each of the four levels where it leaves its domain by that
domain's rst_sync_n and rst_n: ``cfg_req = req_q & rst_sync_n & rst_n`` in the APB
register file, and the same form for cfg_ack, need_config and configured in
cfg_core, which gains a rst_sync_n input. rst_sync_n falls with the port reset
without a clock. rst_n is 0 from the second edge after a release until the
synchronous reset has cleared the flops, which covers a release without a clock, in
which both delay flops and the handshake flops still hold their power-up values until
the clock starts. The gate's inputs never change on the same edge, so its output
cannot glitch into the synchronizer. The tile and beat counters and the error levels
are not gated; the counters' crossing reason and the interface now say that a read
that meets a core reset can return any value.

Both levels were laid out anew. mipgen_l8_b1 is B0's flow, settings and spare plan
on B1's netlist, so its ID moves to layer revision 0x02 and metal revision 0x00
(crossing/id.patch). The metal-only stages of release 1.5 stay in the tree outside
the build, and releases 1.2 and 1.5 rebuild at commit b9142fd.

Tests
-----

crossing/tb.patch adds clock-stop bits to the testbench's clock generators and the
three cases to the core_reset run (case 1, before its bring-up) and the apb_reset run
(cases 2 and 3). The sign-off bench starts every register at 0, where cases 1 and 2
pass with or without the fix, so the simulator runs the two runs from all ones
(``make crossing-powerup``); case 3 fails without the fix from any start.

.. list-table:: Test runs (run gating-benches, on the commit's sources)
   :header-rows: 1
   :widths: 34 18 48

   * - Target
     - Result
     - Lines
   * - ``make crossing-powerup``, fixed sources of both levels, all ones
     - 4 passed, 0 failed
     - every run ends BENCH PASS
   * - ``make crossing-powerup-unmended``, unfixed sources with the new bench
     - fails as it must
     - ``BENCH FAIL cycle 30: tile_tready high 9.5 ns after rst_core_n rose, with
       presetn low and pclk not started`` (eight lanes; 9.3 ns on mipgen_1250);
       ``BENCH FAIL cycle 0: STATUS 00000007 with clk_core not started, expected
       CORE_RESET alone``; ``BENCH FAIL cycle 0: TARGET_0 write 00000031 with
       clk_core not started ended with pslverr``
   * - ``make crossing-bench-unmended``, sign-off bench, zero start
     - fails as it must, apb_reset only
     - ``BENCH FAIL cycle 1465: tile_tready high 9.5 ns after rst_core_n rose, with
       presetn low and pclk stopped after a commit write`` (cycle 2509 and 9.3 ns
       on mipgen_1250)

From a random start (``--two-state=random:2``) the RTL's overflow assertion of the
staging write queue (mipgen_stage_write.v) fires in the first cycles, before rst_n of
clk_core is low, so such runs end with an error whatever the bench does. The targets
use the all-ones start alone.

Crossing check
--------------

Sign-off's crossing check on B1's placed layout (run gating-b1-crossings-1) failed::

   FAIL  crossings    8 of 9 items passed, 129 s
           fail unlisted/func: 5 crossings with no [[crossing]] entry:
           u_reset_sync_apb.delay_stage2_n (pclk) to u_cfg_core.u_sync_req.sync_stage1_q (clk_core), ...

The gates put each sending domain's reset flops (reset_stage2_n and delay_stage2_n)
into the receiving domain's first synchronizer stages. They are now listed with the
reset scheme, and as gating flops (gated_by) of the synchronizer rows that they meet.
The second run passed 10 of 10 (gating-b1-crossings-2).

Layout
------

The first new layout of mipgen_1250 (run gating-grade-layout-1) met timing but failed
sign-off's port-buffer check (run gating-grade-partial-1)::

   FAIL  electrical   12 of 13 items passed, 661 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: tile_tvalid

The port's buffer was still there after placement's port buffering, as rebuffer2826,
an INVx5 that the setup repair at 800 ps had put in its place; the repair after the
clock tree took that inverter out, and tile_tvalid drove a NAND2 and an AO21 directly.
layout/grade1250.mk adds a hook after the tree (layout/port_buffers.tcl) that buffers
each tile, mip and apb input that reaches logic directly and keeps that buffer and
the port's net from later repair. The second layout (run gating-grade-layout-2) has
port_buffer7741 on tile_tvalid::

   [INFO FLW-0970] input ports buffered after the tree: 1 (tile_tvalid)

The first new layout of B1 (run gating-b1-layout-1) passed sign-off (run
gating-b1-signoff-1: SIGNOFF PASS, 29 passed, setup +51.1 ps at SS, hold +10.6 ps at
FF), but two of B0's own checks that it must keep failed on it:

* Mean clk_core arrival, 267.3 ps at SS against A0's 255.7 ps, 11.6 ps late against a
  window of 10 ps. After its tree the layout lacked 9.3 ps of A0's mean by the flow's
  estimate (282.5 against 291.8 ps), so B0's hook put one BUFx4 ahead of the root,
  which added 25.5 ps. Without it the mean would have been about 14 ps early. Into the
  root's BUFx12 the kit's SS models give 20.3 ps for BUFx12f against 30.7 ps for
  BUFx4, the least delay of the buffers, and layout/b1.mk takes it as the pad
  (run gating-b1-layout-2: the pad added 15.8 ps; sign-off run gating-b1-signoff-2
  measured 261.2 ps at SS, +5.5 ps).
* Spare reach (found on gating-b1-layout-2 by ``make b1-checks``)::

     FAIL 72 clusters of spares, 73 planned; cells a cluster: 72 x 15
     FAIL every spare type within 18.56 um of every point, farthest 26.77 um
          (BUFx2_ASAP7_75t_L, at 67.8 101.8 um)

  B1's accumulators reach 98.5 um, so B0's 5 um loop margin put the top of the box
  that spares keep out of at 103.5 um, inside the halo of the partial-sum SRAMs above
  (from 102.3 um). The three clusters meant for the box's upper part found no free
  rows (``no free sites for a spare cluster near 64.1 105.0 um`` and two more).
  layout/b1.mk sets the margin to 2.5 um, which leaves free rows below the halo; a
  trial placement gave 72 clusters with every core point within 16.1 um of a cluster.
  The grid and unit clusters are B0's 56, and B1's placement needs 16 for reach where
  B0's needed 17, so B1's check expects 72 clusters.

.. list-table:: The new layouts against the released ones (sign-off figures, ps)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - mipgen_1250, release 1.2
     - mipgen_1250, gating-grade-signoff
     - B1, release 1.5
     - B1, gating-b1-signoff-3
   * - setup, func, SS / TT / FF
     - +33.7 / +122.8 / +165.8
     - +29.6 / +119.6 / +163.3
     - +24.6 / +145.6 / +203.5
     - +37.1 / +146.1 / +206.4
   * - hold, SS / TT / FF
     - +21.3 / +11.2 / +7.3
     - +28.0 / +18.8 / +10.3
     - +12.7 / +5.0 / +1.5
     - +30.1 / +19.0 / +11.6
   * - mean clk_core arrival at SS
     - 238.6
     - 238.7
     - 257.9
     - 263.7
   * - clock skew
     - 
     - 25.0
     - 44.9
     - 30.8
   * - power at TT, mW
     - 73.60
     - 73.64
     - 80.39
     - 80.64

Sign-off
--------

Both levels were signed off with ``signoff run ... --record``, mipgen_1250 beside B1's
first run and B1's third run beside the views of the levels, and their rows in
runs/signoff.csv are renewed::

   SIGNOFF PASS mipgen_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mipgen_l8_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock check passed in both. The record check was not compared, because the runs
wrote the new rows. Both benches pass all twelve runs on RTL and, in gatesim, on the
synthesized and final netlists from three random starts and from all ones, which sets
the crossing flops to 1 at power-up on the netlists as well. Coverage: mipgen_1250 100%
of lines and 99.76% of branches, B1 99.77% and 99.52%. Mutants: mipgen_1250 29 of 30 and
17 of 20 in control logic, B1 28 of 30 and 17 of 20. Each level has one survivor more
in control logic than before, the rst_n term of the acknowledge's gate (100 and 97),
which the stale-acknowledge case catches outside the signed-off bench (``make
crossing-survivor-ack``, ``make crossing-survivor-ack-mutant``)::

   BENCH FAIL cycle 171: STATUS 00000009 with clk_core held after the core reset,
      expected the software commit open alone
   BENCH FAIL cycle 198: STATUS 0000000b after clk_core restarted: an automatic commit is open

The project checks passed on mipgen_1250 (``make grade-checks``, 7 of 7;
``make grade-checks-selftest``, 5 of 5), its views matched flat timing within 0.4 ps at
SS, TT and FF, and ``make check-lef-1250`` found its outline, 717 pins and 1,175 open
M7 tracks equal to release 1.0's. On B1's third layout (run gating-b1-layout-3,
spare margin 2.5 um) ``make b1-checks`` passed 10 of 10: 72 clusters with every spare
type within 16.47 um of every core point, the mean clk_core arrival +8.0 / +5.0 /
+3.5 ps from A0's at SS / TT / FF, the revision ties reading 0x00, the loops at
+99.3 and +88.7 ps. Its views matched flat timing within 0.7 ps at SS, TT and FF, and
``make check-lef-b1`` found its outline, 717 pins and 1,229 open M7 tracks equal to
A0's. The case for survivor 18 (``make b1-survivor-18``) still reads BEAT_COUNT past
2^24 right on B1's sources with the reset gating.

The bench took 44.2 s of simulation on mipgen_1250 and 34.7 s on B1 in these runs,
with another sign-off sharing the machine; the command's guidance is 40 s for the
twelve runs.
