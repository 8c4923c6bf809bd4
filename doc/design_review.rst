=================================
RIME-MIPGEN design review results
=================================

The table records the faults found in the review of the plan, each with its failing
case, the fix or the reason for none, and the bench run, assertion or flow run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - The first level-1 word of tile N + 1 is ready while the row-31 words and
       cross-tile texels of tile N are still arriving (at L = 8 about 5 cycles after
       its first beat, against 10 to 30 cycles). With one current tile, words 47 to
       52 of tile N land in the wrong SRAM or tile N + 1 overwrites tile N.
     - serious
     - A tile record per staging SRAM, written at admission, whose index travels with
       every beat, sum and texel. One assembly context per SRAM.
     - +test=workload, +test=formats
   * - O2
     - On every row 4j + 3 beat 3 finishes a level-1 word and a level-2 word
       together (and a level-3 word on rows 7 and 23) for one single-port SRAM.
     - serious
     - A write queue of at least four words per staging SRAM, one write a cycle.
     - +test=workload (all 53 beats of every tile compared). No assertion against
       write-queue overflow has been written.
   * - O3
     - A tile emits 0 to 6 cross-tile texels, known only when its cascade ends, so a
       drain started at the level-5 word misses words 47 to 52 or reads stale ones.
     - serious
     - crosstile ends each tile with an end-of-tile marker. The drain starts once
       the marker has passed and the write queue is empty, over the words that the
       tile record lists.
     - +test=full_surface, +test=commits (last level below 11)
   * - O4
     - A commit at a tile boundary changed the last level between crosstile and drain
       for one tile, and a cascade skipped for a disabled target left stale sums that
       later normalize past 16 bits.
     - serious
     - Enable and last level are copied into the tile record at admission. The
       cascade runs for every error-free tile, and the setting masks only emission.
     - +test=commits
   * - O5
     - The cascade budget was stated against the wrong bound. With steps of 12 to 13
       cycles, tile (63,63) stalls the input, because tail plus 53 drain beats must
       fit in 1,024/L cycles (128 at L = 8).
     - minor
     - The last staging write comes no later than 70 cycles after the tile's last
       beat at L = 8. At the built L = 4 the window is 256 cycles, and the last
       output beat comes within 160 cycles of the last input beat.
     - +test=full_surface (tile_cycles 255.999756, and the 160-cycle check on every
       tile)
   * - O6
     - A throughput figure read per tile can hide one lost cycle per tile.
     - minor
     - Cycles from the run's first accepted beat to its last, plus one, over the
       run's tiles, unrounded.
     - +test=workload (tile_cycles 255.998698 at L = 4, goal tile_cycles x lanes of
       1,024 or less)
   * - O7
     - On the last beat the level-3, level-4 and level-5 texels and a cross-tile
       texel reach the shared queue in one cycle.
     - minor
     - The queue takes several writes a cycle and is at least four deep.
     - +test=workload (row 31 of every tile)
   * - O8
     - At L = 4 tile_tready is low every other cycle inside a tile, and a half-beat
       level-3 update would form an unlisted single-cycle loop.
     - minor
     - The L = 4 ready pattern is specified, and lane_sum adds both half-beats into
       one beat sum. The block is built at L = 4.
     - ready-pattern check of the testbench in every run at L = 4, running-sum timing
       report (not yet run)
   * - O9
     - Port facts that a bit-exact bench needs were missing (column order in a beat,
       channel bit positions, mip_tlast, tile_tuser constant within a tile).
     - minor
     - Stated in *RIME-MIPGEN interface*. A 2 x 2 block of RGB10A2 codes 48, 48, 49
       and 49 normalizes to 3107, halfway between 3075 and 3139, and encodes to 48.
     - +test=encode, +test=formats
   * - L1
     - A core reset alone lost the programmed setting. The first tile after the reset
       ran on defaults, and a reset shorter than a pclk period was never seen at
       pclk.
     - serious
     - A configured flag cleared by core reset holds tile_tready low until a commit
       is confirmed. An automatic commit request from the core crosses to pclk as a
       level.
     - +test=core_reset (non-default setting, reset of four clk_core cycles)
   * - L2
     - An APB reset during an open commit changed the registers while the core copied
       them, giving a mix of old and default values or metastable active flops.
     - serious
     - The core captures when req rises and confirms four cycles later. An APB reset
       before confirmation drops the commit.
     - +test=apb_reset
   * - L3
     - A misplaced tile_tlast had no framing rule. Framing by beat count spreads one
       early tlast over every later tile, and a truncated tile still updated the
       cross-tile sums.
     - serious
     - A tile ends at tile_tlast or beat 127. Early or missing tlast is an error
       class. An error tile sends nothing and makes no cross-tile update, and its
       target's cross-tile levels stay off until (0,0).
     - +test=errors
   * - L4
     - A core reset inside a cascade, with the source resuming at the next tile,
       emitted a level-7 texel at 3/4 of its value with no error.
     - serious
     - A core reset turns off every target's cross-tile levels until its next (0,0),
       and a first tile other than (0,0) is an order error. The tiles that follow
       it in order are accepted.
     - +test=core_reset
   * - L5
     - Registered, clock-gated port flops cannot fall while a reset is asserted.
       tile_tready stays high until the next edge, APB completes a write that the
       reset drops, and a gated east slice keeps mip_tvalid high with mip_tready low.
     - serious
     - tile_tready, mip_tvalid and apb_pready are gated by the synchronized reset,
       and every clock gate ORs the reset into its enable.
     - +test=core_reset, +test=apb_reset (reset with mip_tready low, access in the
       first cycle after each reset)
   * - L6
     - Row-major order cannot be checked without the width. A lost tile (63,5)
       followed by (0,6) passes as a row wrap.
     - minor
     - The order check learns each target's width at its first row wrap.
     - +test=errors (dropped last tile of a row)
   * - L7
     - A commit can stay pending without limit (tile stream stopped mid-tile, core
       held in reset), and stalling APB writes would hang the bus.
     - minor
     - A write to a target register during an open commit completes at once with
       pslverr and has no effect.
     - +test=commits
   * - L8
     - The tile and beat counters change every cycle, so a crossing bit by bit can
       read any value.
     - minor
     - The counters cross in Gray code, with the crossing's delay spread bounded to
       one clk_core period.
     - +test=stalls (counter reads under traffic)
   * - B1
     - Routing blockages drawn to the 0.048 um keep-out leave no legal spacing to the
       next track, so the block loses all of M7 instead of one track in three.
     - serious
     - Blockages exactly 0.032 um wide on each reserved centre line. The 0.048 um
       figure is kept for the DEF check only.
     - global route, M7 DEF check
   * - B2
     - A macro placed only on the manufacturing grid leaves the staging SRAM pins
       unreachable. Its 521 signal pins sit on M4 tracks at 0.048 um, and an off-track
       y puts every access wire 0.008 um from the next pin.
     - serious
     - Each macro's y is snapped so that its pin centres lie on M4 tracks.
     - floorplan check, global route
   * - B3
     - The macro arrangement needs a core at least 192 um wide, and a smaller netlist
       than planned would give a narrower 54% outline.
     - minor
     - The minimum width is stated, and the macros are rearranged if the outline
       comes out narrower, with the utilization kept. The floorplan script instead
       widens the core to 192 um and warns. At L = 4 the outline derived from
       synthesis is 214 um wide, so neither applies.
     - floorplan check
   * - B4
     - The cell limit of 100,000 allows twice the estimate of 50,000.
     - minor
     - None. The limit is a ceiling, because synthesis settings alone move the count
       by half. The sizing parameter is set to come nearest 50,000 placed cells,
       which gives L = 4 (55,198 synthesized cells, against 70,520 at L = 8).
     - cell count of each synthesis run
   * - S1
     - The automatic commit was requested by the inverse of the configured flag,
       which is 1 while the core is held in reset. The APB side then opened a commit
       that the core could not confirm, and every target write during bring-up failed
       with pslverr.
     - serious
     - The request is a core flop that is 0 in core reset, rises after release and
       clears when a commit is confirmed.
     - +test=commits (targets programmed with the core held in reset)
   * - S2
     - An APB reset asserted near a pclk edge during an open commit reached the target
       registers one edge before req, because flops sampled the asynchronously
       asserted synchronizer output on different edges. The core saw req still high
       over cleared registers and confirmed them.
     - serious
     - In each domain the synchronized reset passes two more flops, and every
       synchronous reset uses the second. The ports are gated by both.
     - Sign-off slack: the synchronous reset is now an ordinary timed path from a
       flop, so every register sees it on the same edge. Zero-delay simulation cannot
       show the race; +test=apb_reset checks the outcome of resets during a commit.
   * - S3
     - A power via stack centred on a free track passes a check of shape centres, but
       its M7 pad is wider than 0.032 um. As a wide shape it needs 0.072 um to a top
       bus wire on the neighbouring reserved track, and its edge lies closer.
     - serious
     - Only minimum-width (0.032 um) M7 shapes centred on free tracks are allowed,
       power via pads included. The DEF check checks width as well as distance.
     - M7 DEF check

Change of the lane count to L = 4
=================================

The change from L = 8 to L = 4 was reviewed in the same way, against the requirements
and the plan as changed. The review worked the throughput window, the tile port's
ready pattern, the queue depths, the running-sum loops, the staging and partial-sum
SRAM ports, the outline and the pin counts without finding a fault in them.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The plan said that the dedicated lanes are no slower than the shared lane, but
       at L = 4 they take one stage more and encode in two halves. If the texels of
       masked levels 3 to 5 skipped the shared lane, a tile with last level 2 would
       pass its end-of-tile marker about one cycle before its last level-1 and
       level-2 words, and the drain would read stale words.
     - minor
     - None in the RTL. The texels of levels 3 to 5 pass the shared lane for every
       tile, whatever the last level, and the marker follows them. The plan now
       states this, and that the margin is small.
     - +test=commits (last levels 2 and 4, every word of every tile compared)
   * - R2
     - The synthesized L = 4 netlist misses 889 ps by 69 ps on the path from tile_in's
       texel register through an sRGB table into unpack's register, and the plan
       leaves no stage to close it.
     - minor
     - None. The figure is an estimate with ideal clocks and wires by fan-out. After
       placement and repair the path has positive slack, and the routed block's
       worst functional paths lie in the encode lanes.
     - sign-off slack of the routed block
   * - R3
     - The interface said that every rule but the ready pattern is unchanged at
       L = 8, but the bound of 160 cycles from a tile's last input beat to its last
       output beat would stall tile N + 2 by about 31 cycles there.
     - minor
     - The interface gives the bound at L = 8 as 123 cycles.
     - document change only; L = 8 is not built

ECO 1
=====

The ECO that adds GAMMA (*RIME-MIPGEN specification*, section ECO 1) had the same
kind of review, on the ECO plan and the released design's documents, RTL and
scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - New flops clocked from the nearest clock buffer lose their clock gate. On an
       ungated pclk leaf a write of 0x2 to ERROR (target index 2) sets GAMMA of
       target 2. On an ungated clk_core leaf captured_gamma samples the APB register
       every cycle, so an APB reset during a commit can confirm new ENABLE and
       LAST_LEVEL with GAMMA 0, a mix of two sets.
     - serious
     - Each new flop joins a leaf net of its sibling's clock gate and is placed
       beside the sibling (edit stage of the ECO).
     - +test=gamma (refused and non-TARGET writes) and +test=apb_reset (APB resets
       during commits that carry GAMMA), on the RTL and, in sign-off gatesim, on the
       ECO netlist; sign-off equiv and rtl of mipgen_eco1, which prove clocks and
       gates register by register; frozen clock_tree (only the 24 new sinks)
   * - E2
     - Scan stitching by distance crosses clock domains and leaves shift hold
       unrepaired. A pclk flop in a clk_core chain fails the chain check, and a flop
       between leaves adds cross-leaf hops where 1.0 had little hold margin at FF.
     - serious
     - pclk flops join the pclk chain and clk_core flops the chain of their sibling,
       just ahead of it on the same leaf. Hold is repaired with new buffers before
       the route.
     - make eco-checks (scan shift through all 17 chains of the ECO netlist);
       sign-off slack of mipgen_eco1, hold in shift mode at FF
   * - E3
     - The 1.0 build was not frozen. Synthesizing the patched RTL through the
       existing rule would overwrite the 1.0 netlist, and the frozen check would
       compare the ECO with itself. CI would not test the patched RTL.
     - serious
     - rtl/, model/, tb/, constraints/, flow/, tools/synth.tcl and design.json keep
       their release contents. The ECO has its own design description and its own
       synthesis and layout folders. make check-release-1.0 compares the rebuilt
       1.0 netlists and DEF with checksums of the release build. CI runs the ECO
       level's lock, design, bench, coverage, mutants, synthesis, equivalence and
       early check.
     - make signoff (both levels from a clean checkout); make
       release-checks-selftest (the checksum check failing on a changed netlist)
   * - E4
     - The 1.1 RTL was not in the hand-off, so the top would simulate 1.0 RTL
       beside a 1.1 netlist and GDS.
     - serious
     - make eco-views writes the patched RTL and its file list beside the 1.1
       views, and the integration notes say which RTL matches which release.
     - make eco-views (rtl/ and mipgen_rtl.f in the 1.1 views)
   * - E5
     - The qualified commit crossing named only target_enable_q and
       target_last_level_q, so target_gamma_q into captured_gamma_q was an
       unlisted crossing.
     - minor
     - The crossing in signoff/mipgen_eco1.toml names target_gamma_q too.
     - sign-off crossings of mipgen_eco1

Speed grade 1,250 MHz
=====================

The 1,250 MHz level of release 1.2 (*RIME-MIPGEN specification*, section Speed grade
1,250 MHz) had the same kind of review, on the speed-grade plan and the released
design's documents, RTL, testbench and scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The commit confirm is counted in clk_core cycles and lands 4.8 ns after req
       rises at 800 ps, before the APB write completes, so a tile taken at the last
       edge before the write completed gets the new set. At 0.8 ns every edge of the
       bench's clocks lies on a 0.1 ns grid, and the commit-beside-tile search never
       ends.
     - serious
     - The confirm waits one cycle more (7 edges, 5.6 ns), in the level's own RTL
       patch. The bench patch starts pclk 75 ps later, off the grid. Because 5 ns is
       6.25 clk_core periods, the tile's first beat can then fall at only four leads
       0.2 ns apart, so the commits test rotates through four windows in place of
       eight.
     - +test=commits at 0.8 ns fails on the 1.1 RTL (a tile taken 0.075 ns before
       the write completed used the new set) and passes on the level's RTL
       (runs/grade1250_function.rst); sign-off bench, gatesim, coverage and mutants
       of mipgen_1250 at 0.8 ns
   * - S2
     - The floorplan check holds utilization within 0.5% of 54%, and the floorplan
       script derives the die from the netlist, so more cell area grows the die past
       the outline goal and the frozen pins.
     - serious
     - The level takes 1.0's die and core as given (grade1250/config.mk). Its
       floorplan check holds die, core, every pin and every macro place equal to
       1.0's and caps utilization at 62%. The first synthesis at 800 ps gives 54.08%.
     - make grade-checks (floorplan); make grade-checks-selftest (a moved macro, a
       moved pin, the old die and an inflated netlist each fail); sign-off frozen
       outline, ports, pins and pin order
   * - S3
     - A new clock tree changes the insertion delay that the top balances to, so the
       top cannot swap the views alone.
     - serious
     - The integration notes give the level's mean arrival per corner beside 1.0's,
       and the tree is held at or below 1.0's at SS.
     - sign-off clocks of mipgen_1250 (mean arrival per corner); make grade-checks
       (mean arrival against 1.0's by the same measure)
   * - S4
     - Freezing M8 and M9 forbids moving the SRAMs, whose supply stacks end there.
     - serious
     - The eight SRAMs stay at their 1.0 places and orientations, placed by
       mipgen's own macro script in the same core.
     - sign-off frozen layers M8 and M9 of mipgen_1250; make grade-checks
       (macro places and orientations equal to 1.0's)

Eight-lane level
================

The eight-lane level mipgen_l8, released as 1.3 (*RIME-MIPGEN specification*,
section Eight-lane level), had the same kind of review, on the derivative plan and the
released design's documents, RTL, ECO patches, testbench and scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The released bench fails a tile's output only past the four-lane bound of 160
       cycles, and at eight lanes it counts a low tile_tready right after an accepted
       beat as the four-lane rate pattern. No run has a tile that completes level 11
       followed by two more at full rate. A tail of 72 cycles then stalls the input
       for one cycle two tiles after a level-11 tile and passes every run and goal.
       The eight-lane bound of finding R3 also disagrees with the RTL's drain, which
       takes about 58 cycles after the tail.
     - serious
     - l8/tb.patch, the level's own, fails every low tile_tready with tile_tvalid
       high at eight lanes (the exceptions for resets, short tiles and a low
       mip_tready kept), checks the bound of *RIME-MIPGEN interface* (section Lane
       count), derived again from the RTL, prints FIGURE tile_latency, and follows
       the level-11 tile of +test=full_surface with three tiles at full rate.
     - make l8-bench-long-tail: on a copy whose tail is 47 cycles longer
       (tests/cases/l8_long_tail.patch) the bench fails with ``tile 4095 (target 6
       x 63 y 63) sent its last beat 130 cycles after its last input beat, bound
       128`` and ``tile_tready low before beat 2 of target 6 x 1 y 0 with mip_tready
       high``; on the level's RTL it passes with a largest latency of 83 (run
       l8-bench-1)
   * - D2
     - LANES set only in synthesis leaves the bench, the gate-level comparison and
       the handed-off RTL at the default of four lanes, because the design
       description has no parameter key, and the goals on lanes and tile_cycles
       fail.
     - minor
     - l8/rtl.patch, the level's own, sets the default of LANES to 8.
     - the level's bench prints FIGURE lanes 8 (run l8-bench-1); sign-off bench of
       mipgen_l8
   * - D3
     - The plan gave a cell figure of 72,000 beside its own estimate of 70,700, and
       stated 6% of area headroom where the die ceiling of 36,400 um2 leaves 5.1%
       more cell area than the estimate at 54%.
     - minor
     - The cell limit is 141,400, twice 70,700, and the headroom is stated as about
       5%. The locked limit of mipgen, twice the estimate of the four-lane block,
       does not apply to this level.
     - size check and die-area goal of mipgen_l8's sign-off (synthesis gave 69,569
       cells; die 34,772.3 um2 against at most 36,400 um2)
   * - D4
     - An outline fixed at the first synthesis and held within 0.5% of 54% leaves no
       room for the RTL patches that closure may need. One register stage on 512
       bits adds about 209 um2, 0.6% of the core.
     - minor
     - The outline follows the netlist until the level's RTL freeze. It is then
       fixed in l8/config.mk, and the floorplan check holds it at 1.6:1 and 54%
       within 0.5%.
     - make l8-check-floorplan (0 of 84 checks failed on the placed layout); the
       floorplan check in make l8-checks
   * - D5
     - The CI aim of 20 minutes had no basis. Every step is pinned at 8 threads, so
       release 1.2's steps could not fall below about 21 minutes by running side by
       side, before the largest level joins.
     - minor
     - CI's time is measured per step, before and after, in runs/build_time.rst. The
       bench, coverage and mutants of levels whose sources are all locked moved to
       make signoff, since the lock check in CI proves those sources unchanged.
     - run ci-serial (47 min 31 s, 18 steps one after another), run ci-steps-1
       (14 min 1 s, 20 steps side by side), run ci-steps-2 (22 min 3 s with
       mipgen_l8 placed), and on the replacing machine runs ci-steps-2b (10 min 0 s,
       the same table) and ci-steps-3 (8 min 24 s, the self-test in four parts)
   * - R1
     - Every spare was dont_touch, the scan flop included, and the flops were in the
       database before the tree was built. A dont_touch flop stops the tree builder,
       the stitching stops on a scan flop whose clock reaches no clock port, and the
       scan check fails on a scan flop outside every chain.
     - serious
     - The spare flops are not dont_touch but FIRM and held by the spare check. The
       spares go in after the stitching, and the scan checks skip the spare names.
     - B0's layout through the tree with 73 spare flops; ``make b0-checks`` (scan:
       15,662 flops on 17 chains, the spare flops on none) and the self-test cases
       spare_chained and spare_stitched
   * - R2
     - Routing only the touched nets on B0's routed database while holding M5 and up
       also moves neighbouring nets and clock trunks, and lowering the top layer on a
       routed database stops at the old guides, so the frozen layers and the
       nets-rerouted goal fail.
     - serious
     - The changed nets are routed in a scratch session from B0's DEF with every other
       net held as special wiring, on M1 to M4, and the wiring is spliced into the
       patched DEF.
     - ECO 2 trial (``runs/b0_eco2_trial.rst``): frozen passes with V4 and M5 to M9
       unchanged, 8 nets rerouted
   * - R3
     - B0's tree is built anew among 1% more cells while the top balances its clock
       to A0's mean arrival, so a B0 tree some ps away shifts every port path
       against the top.
     - serious
     - B0's mean clk_core arrival is held within 10 ps of A0's at each corner by a
       project check, and B0 brings its own views. The layout pads the root when the
       tree falls short.
     - ``make b0-check-arrival`` on B0's sign-off clocks at SS, TT and FF, and its
       self-test cases arrival_missing and arrival_moved
   * - R4
     - After ECO 2 the patched RTL has no format error, so the reference synthesis
       drops the format-error pulse registers as constants, while the metal-only
       change keeps them, and equivalence fails on registers in one netlist only.
     - serious
     - The patched RTL keeps tile_in's and cfg_core's error_pulse_q by a keep
       attribute, so the reference holds them too.
     - the ECO 2 trial's equivalence against the patched RTL's synthesis (all 15,666
       registers paired)
   * - R5
     - A directed case with two tiles pending in crosstile at once cannot be written:
       a record is released only after crosstile's end-of-tile marker, so the next
       tile on the other record is admitted only after crosstile has taken the
       waiting one.
     - serious
     - Each point that release 1.3's bench never reached gets a directed case or a
       formal proof that it cannot be reached, after which its mutant is listed as
       unreachable with the proof. An undecided proof fails.
     - ``make b0-proofs`` and B0's mutant draw (``runs/b0_bench.rst``)
   * - R6
     - mipgen_l8's bench already takes 28.1 s of its 40 s budget, and B0 adds cases and
       three seeds.
     - minor
     - New cases go into existing runs, and the seeds loop inside one run.
     - B0's bench time (``runs/b0_bench.rst``)
   * - R7
     - Nothing held B0 fixed as the base of B1: a rebuild that differed from the
       released B0 would pass every check while B1's metal no longer fits.
     - minor
     - B0's netlists and final DEF get release 1.4 checksums, and B1 checks the
       rebuilt B0 against them before its script runs.
     - ``make check-release-1.4`` (runs/release_1_4.sha256) and its faulty copy in
       ``make release-checks-selftest``
   * - R8
     - A spare flop with a tied clock and no chain cannot be used in metal without
       changing the tree's sinks and the chains, which a metal-only frozen table
       keeps.
     - minor
     - The specification states that such an ECO joins the clock pin to a gated leaf
       of its domain and the flop to a chain of that domain in metal, listed under its
       frozen exceptions.
     - none until an ECO needs a flop

Metal-only ECO 2
================

Stepping B1, ECO 2 in metal only on B0 (*RIME-MIPGEN specification*, section Stepping
B1), had the same kind of review after the ECO 2 trial, on the plan of the metal-only
change, the trial's record and B0's scripts and checks. Release 1.5 was that change.
B1 is now laid out anew with the reset gating (section Reset gating of the handshake
below), so the checks named in rows T1, T2, T4 and T6 ran on release 1.5's layout and
run at commit b9142fd.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - The plan named the swapped revision ties under the frozen table's exceptions.
       The swap changes no kept item, and an exception whose name matches nothing
       fails the frozen check. The exception would not reach the cells-added and
       cells-removed figures either, which are counted from the netlists that the
       check writes.
     - serious
     - No exception. The goals on cells added and cells removed are 1 each, with the
       reason. The edit's record shows the two ties of bit 0 as the only cells that
       gain a first connection or lose a last one, and the edit fails otherwise.
     - B1's frozen check and goals in its recorded sign-off; the edit's record
       (eco2_cells.txt)
   * - T2
     - A real violation found among B0's rule-check markers could not be fixed as
       planned. M5 to M7 are held by the frozen table, the splice refuses an unlisted
       net on M1 to M4, and nets rerouted is a single count.
     - serious
     - A violation on M1 to M4 is fixed through the same scratch route and splice,
       with its nets named in the list and added to the nets-rerouted goal with the
       reason. A real violation on V4 or above gets a named frozen exception, and its
       layers join the masks cut again.
     - the record of the marker investigation (``runs/b0_markers.rst``); B1's frozen
       check
   * - T3
     - Mutant 18 holds bit 24 of the synchronized beat count at 0. It first changes
       an output after 2^24 beats, about 130 s of simulation, so no proof that it
       changes no output can exist, and no case for it fits the twelve runs of the
       40 s bench.
     - serious
     - A directed case as a make target of its own, outside the signed-off bench,
       seen to fail on the mutant and recorded.
     - ``make b1-survivor-18``, and ``make b1-survivor-18-mutant``, in which the case
       must fail on a copy with the mutant
   * - T4
     - The routing rule kept the wiring above M4 of a changed net, while the splice
       refused any listed net with wiring above M4.
     - minor
     - Such a net keeps every shape from V4 up, and the splice checks only new
       wiring.
     - ``make b1-eco-selftest`` (the change made again with M3 as the top layer)
   * - T5
     - The record check needs a row for the new level written by a recorded run before
       the release run. Release 1.4's first run failed on exactly this.
     - minor
     - A recorded sign-off run of B1 before release 1.5.
     - that run's row in runs/signoff.csv
   * - T6
     - B0's spare check fails on B1, because four spares are connected and the reach
       near their cluster grows.
     - minor
     - B1's spare check takes the list of used spares, holds the other spares to B0's
       rules and bounds the reach of the unused spares. The hand-off spare list marks
       the used spares, and the interface gives the ID value for B1.
     - ``make b1-check-spares-used`` and its failing copy in ``make
       b1-checks-selftest``; the spare list of B1's views


Reset gating of the handshake
=============================

The commit handshake of mipgen_1250 and mipgen_l8_b1 was reviewed again against the
integration notes' rule that either reset may be asserted and released with or
without a clock. The fix adds gates to both clock domains, so the levels were laid out
anew and the crossing table of their sign-off configurations was reviewed with it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Power-up with pclk stopped and presetn low, rst_core_n released, a tile
       presented. req_q kept its power-up value, the core confirmed a commit of the
       target registers' power-up values, and in about half of the power-ups
       tile_tready rose about 10 clk_core cycles after rst_core_n.
     - serious
     - req leaves pclk gated by rst_sync_n and rst_n of pclk, so it is 0 while
       presetn is low and until rst_n has cleared req_q.
     - +test=core_reset (first case); ``make crossing-powerup``, from all ones, and
       ``make crossing-powerup-unmended``, where it must fail
   * - R2
     - Power-up with clk_core stopped and rst_core_n low, presetn released. ack,
       need_config and configured kept their power-up values: STATUS read 0x5 to
       0xF and all eight TARGET_t writes ended with apb_pslverr, and the commit later
       carried the register defaults.
     - serious
     - ack, the automatic request and the configured flag leave clk_core gated by
       rst_sync_n and rst_n of clk_core.
     - +test=apb_reset (first case); ``make crossing-powerup`` and
       ``make crossing-powerup-unmended``
   * - R3
     - A COMMIT written with the core in reset, then pclk stopped and presetn
       asserted, then rst_core_n released: the core confirmed the commit with presetn
       low, and tile_tready rose.
     - serious
     - as R1: req falls at once when presetn is asserted, so the commit is dropped
     - +test=apb_reset; ``make crossing-bench-unmended``, where it must fail
   * - R4
     - The gates put each domain's reset flops in front of the other domain's
       synchronizer. The crossing check reported them as crossings with no entry.
     - minor
     - Listed with the reset scheme, and as gating flops of the synchronizers they
       meet, with the reason.
     - sign-off crossings of both levels
   * - R5
     - The reason given for the counters' crossing, one bit changing at a time, is
       not true at a core reset, which clears every bit at one edge.
     - minor
     - The reason and the interface state that a counter read that meets a core
       reset can return any value. The design is unchanged.
     - none: no check can show a read at a reset to be wrong
   * - R6
     - At 800 ps the new layout of mipgen_1250 lost tile_tvalid's port buffer in
       repair, and the sign-off's port-buffer check failed.
     - minor
     - A hook after the tree buffers every interface input that reaches logic
       directly and keeps the buffer from later repair.
     - sign-off electrical of mipgen_1250

