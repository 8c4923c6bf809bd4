mipgen_1250 function at 800 ps
==============================

The sources of the 1,250 MHz level are release 1.1's RTL, model and testbench with
the ECO 1 patches and the level's own RTL and testbench patches, as ``make grade-src``
builds them into ``build/grade1250/src``. The RTL patch makes the commit confirm in
u_cfg_core wait for a count of 5 instead of 4, so the new set lands 7 clk_core edges
after the first synchronizer edge, at least 5.6 ns after req rises. The APB write that
raised req completes 5 ns after it rose. With the count of 4 the set lands at least
4.8 ns after req rises, which at 800 ps can be ahead of the write's completion and
breaks the old-set rule of the interface's configuration commit section.

Every run below is a run of the sign-off command at 4 cores, whose bench applies the
level's clk_core period (``+period_ns=0.8``).

.. list-table::
   :header-rows: 1

   * - run
     - folder under build/grade1250
     - RTL
     - testbench
     - result
   * - grade-bench-phase
     - so-phase-only
     - level's (confirm count 5)
     - pclk phase move only
     - commits alone, hangs (watchdog) in turn 1
   * - grade-bench-old-rtl
     - so-bench-old-rtl
     - 1.1 (confirm count 4)
     - level's patch
     - 11 of 12, commits fails in turns 0 and 4
   * - grade-bench-1
     - so-bench
     - level's
     - level's patch
     - 12 of 12
   * - grade-func-1
     - so-func
     - level's
     - level's patch
     - coverage and mutants pass
   * - grade-func-seed2
     - so-func-seed2
     - level's
     - level's patch
     - coverage and mutants pass, mutant seed 2

Testbench patch
---------------

The commits test ends with eight commits beside a tile (commit_beside_tile). Each turn
picks the pclk edge of the commit write so that the tile's first beat is taken a lead
before the write completes that lies in the turn's window of the last clk_core cycle.
With pclk starting at 1.3 ns, every edge of both clocks falls on a 0.1 ns grid at
800 ps, and so does every lead, while the windows of the eight turns lie between grid
points. The search never ended and the run stopped on the watchdog.

The patch starts pclk at 1.375 ns. Because 5 ns is 6.25 clk_core periods, the lead can
only take four values at 800 ps, whatever the phase (0.075, 0.275, 0.475 and
0.675 ns with this one), so no phase move alone can serve eight windows 0.1 ns apart.
Run grade-bench-phase, with the phase move only, found 0.075 ns in turn 0 and then
hung in turn 1::

   fail run/test=commits: BENCH FAIL watchdog: test commits still running at cycle 500000,
   after: bench: commit 0: tile first beat taken 0.075 ns before the commit write completed

The patch therefore also gives the commits test four windows, used in rotation by the
eight turns (``commit_beside_tile(turn, 4)``, window ``turn % turns``). This changes
the lead window that the test picks and checks, beyond the phase move. Each lead is now
taken twice, with different settings of target 5 and tile formats. At 0.889 ns the
same testbench, run directly from the built bench because sign-off applies 0.8 ns,
passed all twelve runs on both RTLs, with leads of 0.117 to 0.804 ns in the commits
test.

Release 1.1 RTL
---------------

grade-bench-old-rtl ran on a source copy with the ECO 1 patches and the level's
testbench patch but without its RTL patch (``build/grade1250/src-1.1``), through a copy
of the level's design description and configuration that names it. Eleven runs passed.
commits failed in the two turns whose first beat is taken 0.075 ns before the write
completes::

   BENCH FAIL cycle 34494: commit 0: the tile taken 0.075 ns before the commit write
   completed used the new set (last level 2 GAMMA 0, not 11 GAMMA 0)
   BENCH FAIL cycle 38919: commit 4: the tile taken 0.075 ns before the commit write
   completed used the new set (last level 2 GAMMA 0, not 4 GAMMA 1)

With the count of 4, a tile taken at the last edge before the write completes gets the
new set when the first synchronizer edge comes less than 0.2 ns after req rises, which
is the case for a lead under 0.2 ns. The turns at 0.275 to 0.675 ns kept the old set.

Level RTL
---------

grade-bench-1 (``signoff run signoff/mipgen_1250.toml --only lock,design,bench -j 4
--out build/grade1250/so-bench``) passed::

   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        16 of 16 items passed, 56 s
   figures: bench_tile_cycles=256 bench_lanes=4

The command took 59 s, the twelve simulations 19.5 s in all. The eight turns of commits
took the tile at 0.075, 0.275, 0.475 and 0.675 ns before the write completed, twice
each, and every tile kept the old set.

Commit close time
-----------------

The testbench checks the interface's limit of 12 pclk cycles in wait_commit_closed,
for every commit that it opens by a write with both sides running. It polls CTRL with
APB reads, 15 ns each, and fails a commit still open 61 ns after its write. It does not
print the close time. A copy of the testbench that watched commit_open in the APB block
(not kept) measured 25.0 ns, 5 pclk cycles, for each of the 41 commits that a write
opened and that closed with both resets released, over all twelve runs at 0.8 ns. The
acknowledge reaches the APB side less than 1.4 ns after the write completes, ahead of
the next pclk edge, so the longer confirm leaves the close time as it was. tile_tready
rose at most 25.3 ns after the core reset ended (limit 60 ns, also asserted). A commit
opened while the core is held in reset (gamma) closed 355 ns after its write, outside
the limit's conditions.

Coverage and mutants
--------------------

``signoff run signoff/mipgen_1250.toml --only lock,design,bench,coverage,mutants -j 4``
(grade-func-1, ``build/grade1250/so-func``, 7 min 9 s) and the same with ``--seed 2``
(grade-func-seed2, ``build/grade1250/so-func-seed2``, 6 min 46 s):

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - grade-func-1
     - grade-func-seed2
   * - lines
     - 90%
     - 100% (1342 of 1342)
     - 100% (1342 of 1342)
   * - branches
     - 90%
     - 99.76% (843 of 845)
     - 99.76% (843 of 845)
   * - mutants, all
     - 26 of 30
     - 29 of 30
     - 29 of 30
   * - mutants, control
     - 14 of 20
     - 18 of 20
     - 17 of 20

The two branches not reached are the then arms at mipgen_crosstile.v lines 177 and 191.
The survivors of grade-func-1 carry the numbers of the ECO level's
survivors, 18, 95 and 109::

   18 (all): mipgen_sync.v:12: u_apb_regs.u_sync_beat_count.sync_stage1_q[24] stuck at 0
   95 (control): mipgen_stage_write.v:142: u_stage_write.e2_closes stuck at 0 in '~e2_closes'
   109 (control): mipgen_crosstile.v:177: u_crosstile.pend_q[0] stuck at 1 in 'pend_q[0] & pend_q[1]'

The survivors of grade-func-seed2::

   15 (all): mipgen_encode.v:286: u_encode.l2_valid_pipe[0] stuck at 1 in 'l2_valid | l2_valid_pipe[0]'
   94 (control): mipgen_tile_in.v:232: u_tile_in.admit inverted as the condition of 'if (admit) begin'
   102 (control): mipgen_crosstile.v:191: u_crosstile.other_waits inverted as the condition of
       'other_waits ? other_rec : l5_rec'
   106 (control): mipgen_crosstile.v:201: u_crosstile.rec_error[1] stuck at 0 in 'rec_error[start_rec]'

Every survivor lies in released logic, and none is in the confirm count. The seed-1
draw holds no mutant of the count. The seed-2 draw holds one, confirm_count_q[0] stuck
at 1 in ``confirm_count_q == 3'd5`` (number 0), which commits caught, as it caught the
count of 4 in grade-bench-old-rtl. No better test was written for the seven survivors
in released logic. Gate-level runs need the level's netlist and were not part of these
runs.
