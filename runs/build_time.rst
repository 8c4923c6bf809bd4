Build time
==========

CI and ``make signoff`` ran their steps one after another: 18 CI steps took 39 min 8 s
on the machine of release 1.2, and the release run took 3 h 6 min for three levels. Both
now run from step tables (``scripts/ci.steps``, ``scripts/signoff.steps`` and
``scripts/release.steps``) through ``scripts/run_steps.py``, which starts a step once the
steps it needs have passed and its pinned threads and memory fit into 15 threads and
44 GB. Each step keeps its own log under ``build/ci`` or ``build/steps``, and the table of
wall time, CPU time, threads and peak memory (``times.txt``) comes from the same run.
Peak memory is that of the largest single process of a step.

CI before
---------

Run ci-serial: the 18 steps of commit eb17191 one after another, each under
``/usr/bin/time``, on a clean clone with an empty HOME, alone on the machine. 18 passed
in 47 min 31 s (2,851 s) and 9,705 s of CPU time. This machine is slower than the one
that gave 39 min 8 s for the same steps.

.. list-table::
   :header-rows: 1

   * - step
     - wall, s
     - CPU, s
     - threads
     - peak, GB
   * - tables
     - 1
     - 1
     - 1
     - 0.0
   * - function (mipgen: lock, design, bench, coverage, mutants)
     - 424
     - 2,184
     - 8
     - 3.0
   * - synthesis
     - 21
     - 42
     - 8
     - 0.6
   * - eco-sources
     - 1
     - 1
     - 1
     - 0.0
   * - eco-function
     - 499
     - 2,422
     - 8
     - 3.0
   * - eco-synthesis
     - 21
     - 41
     - 8
     - 0.6
   * - eco-equivalence
     - 28
     - 66
     - 8
     - 1.6
   * - eco-early
     - 125
     - 338
     - 15
     - 0.7
   * - grade-sources
     - 1
     - 1
     - 1
     - 0.0
   * - grade-function
     - 483
     - 2,459
     - 8
     - 3.0
   * - grade-synthesis
     - 27
     - 51
     - 8
     - 0.6
   * - grade-placement
     - 78
     - 198
     - 8
     - 0.9
   * - grade-placed
     - 134
     - 134
     - 1
     - 1.2
   * - grade-floorplan (with release 1.0's floorplan)
     - 51
     - 63
     - 8
     - 0.6
   * - grade-early
     - 259
     - 820
     - 15
     - 1.0
   * - grade-equivalence
     - 35
     - 78
     - 8
     - 1.3
   * - grade-selftest
     - 536
     - 651
     - 4
     - 1.0
   * - grade-checks-selftest
     - 127
     - 154
     - 4
     - 0.8

The three testbench, coverage and mutant runs carry 1,406 s of the 2,851 and 7,065 s
of the CPU time. Synthesis, placement and equivalence are short (21 to 78 s). The next
largest are the self-test of the project checks (536 s, its ten cases one after another)
and the early checks, whose thread count was not pinned and took every core.

CI after
--------

The bench, coverage and mutants of mipgen and mipgen_eco1 moved to ``make signoff``,
which runs them in full in every sign-off run, because both levels' sources are locked
and the lock check in CI proves them unchanged. Their lock and design checks stay in CI,
and mipgen gained its early check on the synthesized netlist. mipgen_1250 keeps its
bench, coverage and mutants as the newest level. The placed DEF and release 1.0's
floorplan DEF became files with rules of their own: they were rewritten by every step
that read them, which steps side by side cannot allow. Every thread count is pinned:
the sign-off command's ``-j``, the flow's threads, the equivalence threads and the
simulator's.

Run ci-steps-1: ``.ci/run`` on a clean clone of commit 6ba54c1 with an empty HOME. 20
passed, 0 failed, in 14 min 1 s (841 s) and 4,601 s of CPU time. A testbench run of
the eight-lane level, at up to 4 threads, shared the machine for part of the run.

.. list-table::
   :header-rows: 1

   * - step
     - start, s
     - wall, s
     - CPU, s
     - threads
   * - grade-sources
     - 0
     - 1
     - 0
     - 1
   * - grade-function
     - 10
     - 429
     - 2,033
     - 7
   * - grade-synthesis
     - 17
     - 19
     - 34
     - 8
   * - grade-placement
     - 36
     - 56
     - 141
     - 8
   * - grade-equivalence
     - 92
     - 22
     - 52
     - 8
   * - grade-early
     - 114
     - 279
     - 681
     - 4
   * - grade-placed
     - 114
     - 90
     - 90
     - 1
   * - grade-selftest
     - 204
     - 487
     - 587
     - 4
   * - reference (release 1.0's floorplan)
     - 524
     - 16
     - 24
     - 8
   * - grade-floorplan
     - 540
     - 17
     - 17
     - 4
   * - grade-checks-selftest
     - 540
     - 122
     - 150
     - 4
   * - synthesis
     - 0
     - 17
     - 34
     - 8
   * - early (mipgen)
     - 394
     - 130
     - 307
     - 4
   * - design (mipgen)
     - 0
     - 8
     - 10
     - 1
   * - tables
     - 0
     - 0
     - 0
     - 1
   * - eco-sources
     - 0
     - 1
     - 1
     - 1
   * - eco-design
     - 1
     - 9
     - 11
     - 1
   * - eco-synthesis
     - 662
     - 18
     - 35
     - 8
   * - eco-equivalence
     - 679
     - 24
     - 56
     - 8
   * - eco-early
     - 691
     - 149
     - 337
     - 4

The critical path is the placement of mipgen_1250 (done at 92 s) followed by the
self-test of the project checks (487 s), which waited until 204 s for four free threads
beside the bench run and the equivalence. The ECO steps, last in the table's order, then
ran in the threads left over and ended the run at 841 s. The floor set by CPU time is
4,601 s over 15 threads, about 5 minutes; the bench run alone (429 s) and the self-test
after placement (about 580 s) set a floor of about 10 minutes with these thread counts.

CI with the eight-lane level
----------------------------

mipgen_l8 then became the level under work. CI runs its bench, coverage and mutants,
synthesis, placement, early check, placed-netlist equivalence, placed-layout and floorplan
checks, the project checks' self-test on its placed layout and the long-tail bench case.
mipgen_1250's bench, coverage, mutants and placement left CI for ``make signoff``, since its
sources are locked; it keeps its lock and design checks, synthesis, equivalence and early
check, now on the synthesized netlist. ``make signoff`` runs its floorplan self-test on
the final layout instead.

Run ci-steps-2: ``.ci/run`` on a clean clone of commit d2af658 with an empty HOME, alone
on the machine. 24 passed, 0 failed, in 22 min 3 s (1,323 s) and 8,479 s of CPU time.

.. list-table::
   :header-rows: 1

   * - step
     - start, s
     - wall, s
     - CPU, s
     - threads
   * - l8-sources, l8-synthesis, l8-placement
     - 0, 20, 44
     - 1, 24, 76
     - 1, 55, 219
     - 1, 8, 8
   * - l8-selftest
     - 120
     - 976
     - 1,247
     - 4
   * - l8-function
     - 84
     - 728
     - 3,508
     - 7
   * - l8-early
     - 120
     - 571
     - 1,398
     - 4
   * - l8-placed, l8-floorplan, l8-equivalence
     - 691, 865, 813
     - 218, 25, 52
     - 218, 25, 121
     - 1, 4, 8
   * - l8-long-tail
     - 0
     - 84
     - 170
     - 4
   * - synthesis, design, early, tables (mipgen)
     - 0, 0, 865, 0
     - 20, 13, 171, 1
     - 41, 14, 401, 1
     - 8, 1, 4, 1
   * - eco-sources, eco-design, eco-synthesis, eco-equivalence, eco-early
     - 1, 2, 1,036, 1,060, 1,096
     - 1, 12, 24, 38, 169
     - 1, 13, 48, 86, 391
     - 1, 1, 8, 8, 4
   * - grade-sources, grade-design, grade-synthesis, grade-equivalence, grade-early
     - 1, 2, 1,098, 1,123, 1,156
     - 1, 12, 25, 33, 165
     - 1, 13, 46, 76, 387
     - 1, 1, 8, 8, 4

The run is about 2 minutes over the 20 planned. One step sets most of it: the self-test of
the project checks on the eight-lane placed layout (976 s), which runs its eleven cases
one after another, each reading a 44 MB DEF and timing 79,000 cells in one thread; it
starts at 120 s, after placement, and ends at 1,096 s. Beside it the level's bench,
coverage and mutants (728 s at 7 threads) and its early check (571 s at 4) kept the
threads full, so the short synthesis, equivalence and early steps of ECO 1 and
mipgen_1250, last in the table, waited until 1,036 s and ended the run at 1,322 s. Two
fixes follow from this and were not yet made or measured: listing those short steps
ahead of the eight-lane bench so that they run while the self-test does, and running the
self-test's cases side by side. By the thread budget alone (about 14,800 thread-seconds of
pinned work over 15 threads, and the self-test ending no earlier than 1,096 s) the first
would bring the run to about 19 minutes.

make release with the levels side by side
-----------------------------------------

Run release-steps-1: ``make release`` on a clean clone of commit 6ba54c1 beside the
project's lock, with an empty build folder. 26 steps passed, 0 failed, in 2 h 7 min 2 s
(7,622 s), against 3 h 5 min 58 s (11,158 s) for release-1.2, which ran the same work one
step after another. The machine was not alone: the first layouts of the eight-lane level
(about 10 minutes at 4 and 8 threads) and two of its sign-off runs at 4 threads
(37 minutes and the last hour of the run) shared it, so the step times below are upper
bounds. Every level signed off with the release bars and every rebuild matched its
checksums::

   signoff-mipgen           passed   SIGNOFF PASS mipgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-mipgen_eco1      passed   SIGNOFF PASS mipgen_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-mipgen_1250      passed   SIGNOFF PASS mipgen_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks                   passed   6 passed, 0 failed
   eco-checks               passed   6 passed, 0 failed
   grade-checks             passed   7 passed, 0 failed
   check-release-1.0        passed   check_release: all 3 files equal release 1.0
   check-release-1.1        passed   check_release: all 3 files equal release 1.1
   check-release-1.2        passed   check_release: all 3 files equal release 1.2
   check-lef                passed   compare_lef: ok mipgen, 717 pins with 964 shapes and 1187 obstruction shapes equal
   check-lef-1250           passed   compare_abstract: ok mipgen, outline 225.5040 x 140.9400 um, 715 signal and 2 supply pins ...
   26 passed, 0 failed
   release: all three levels passed

.. list-table::
   :header-rows: 1

   * - step
     - start, s
     - wall, s
     - CPU, s
     - threads
     - peak, GB
   * - synthesis, ECO and speed grade synthesis
     - 0, 181, 207
     - 18, 26, 27
     - 37, 46, 47
     - 8
     - 0.6
   * - layout (release 1.0, to GDS)
     - 18
     - 163
     - 497
     - 8
     - 1.5
   * - eco-layout (the ECO stages on the routed 1.0 database)
     - 235
     - 97
     - 157
     - 8
     - 1.2
   * - grade-layout (mipgen_1250, to GDS)
     - 331
     - 399
     - 923
     - 8
     - 1.5
   * - signoff-mipgen
     - 181
     - 3,276
     - 19,651
     - 7
     - 13.0
   * - signoff-mipgen_eco1
     - 730
     - 3,755
     - 22,494
     - 7
     - 12.1
   * - signoff-mipgen_1250
     - 3,457
     - 3,549
     - 23,337
     - 7
     - 11.2
   * - checks, eco-checks, grade-checks
     - 4,485, 4,485, 7,006
     - 582, 563, 615
     - 608, 601, 676
     - 4
     - 1.1
   * - views, eco-views, grade-views
     - 5,048, 5,067, 5,808
     - 423, 452, 521
     - 533, 563, 638
     - 4
     - 1.0
   * - views-check, eco-views-check
     - 5,471, 5,519
     - 337, 391
     - 646, 675
     - 4
     - 0.8
   * - grade-views-check (SS, TT and FF in turn)
     - 6,328
     - 1,009
     - 2,583
     - 4
     - 0.8
   * - check-release-1.0, 1.1, 1.2, check-lef, check-lef-1250
     - after their layouts and views
     - 1 each
     - 1 each
     - 1
     - 0.0

The three sign-off runs carry 65,482 s of the 74,717 s of CPU time and set the run's
length; the three layouts together take 11 minutes. Two sign-off runs at 7 threads fill
14 of the 15 threads, so mipgen_1250's run waited until mipgen's ended at 3,457 s, and the
project checks and views waited for threads beside them. The critical path is layout
(181 s), two sign-off runs in turn (6,825 s) and the speed grade's checks (615 s). The
floor set by CPU time is 74,717 s over 15 threads, 83 minutes. Three sign-off runs side by
side at 5 threads each would fit the threads and, at about 13 GB each, the memory, and
are the next step to shorten the run; they were not tried.

What was not measured: the stages of release-1.2 one by one, whose logs are gone with its
machine; the comparison is of the whole run. Peak memory counts the largest process of a
step, not the sum of its processes.

CI with the self-test in parts
------------------------------

The machine was replaced after run ci-steps-2. On the new one the same steps take about
half the time, so the change is measured on it against the old table.

Run ci-steps-2b: ``.ci/run`` on a clean clone of commit 1dfe9af (the table of ci-steps-2)
with an empty HOME, alone on the new machine. 24 passed, 0 failed, in 10 min 0 s (600 s),
3,619 s of CPU time. The self-test of the project checks (376 s, eleven cases one after
another) ran beside the level's bench, coverage and mutants (397 s at 7 threads), and the
ECO and speed-grade steps again waited for threads until 463 s.

The table then changed (commit 818b3c4): the self-test runs in four parts side by side,
each a step of its own at one or two threads (``SELFTEST_CASES``: the three simulations,
two outline cases, two clock cases, and the SLVT, M7 and two loop cases), the level's
early check starts first after placement, and the steps that need nothing else wait for
the eight-lane sources, so that the eight-lane synthesis and bench take the threads first.

Run ci-steps-3: ``.ci/run`` on a clean clone of commit d5b62a8 with an empty HOME, alone on
the machine. 27 passed, 0 failed, in 8 min 24 s (504 s; 510 s with the set-up of
``.ci/run``), 3,494 s of CPU time.

.. list-table::
   :header-rows: 1

   * - step
     - start, s
     - wall, s
     - CPU, s
     - threads
   * - l8-sources, l8-synthesis, l8-placement
     - 0, 0, 47
     - 0, 16, 40
     - 0, 33, 102
     - 1, 8, 8
   * - l8-function
     - 16
     - 373
     - 1,610
     - 7
   * - l8-early
     - 87
     - 205
     - 501
     - 4
   * - l8-selftest-sim, -tree, -clock, -layout
     - 87, 87, 87, 100
     - 13, 94, 101, 194
     - 16, 94, 101, 194
     - 2, 1, 1, 1
   * - l8-placed, l8-floorplan, l8-equivalence, l8-long-tail
     - 100, 292, 302, 0
     - 63, 10, 22, 47
     - 63, 10, 50, 95
     - 1, 4, 8, 4
   * - synthesis, early (release 1.0)
     - 324, 334
     - 10, 68
     - 20, 158
     - 8, 4
   * - ECO 1: synthesis, equivalence, early
     - 389, 398, 402
     - 9, 17, 68
     - 19, 38, 161
     - 8, 8, 4
   * - speed grade: synthesis, equivalence, early
     - 416, 426, 440
     - 10, 14, 64
     - 20, 34, 149
     - 8, 8, 4

The self-test's four parts ended at 294 s, against 434 s for the whole self-test in
ci-steps-2b; the run ended 96 s sooner. Its limit is now the level's bench, coverage and
mutants (373 s at 7 threads from 16 s) and the short steps of the released levels, which
still start after it, when 8 threads come free at 389 s. The simulation cases take 13 s
since each fails at once on its faulty netlist; the loop cases (194 s) are the longest
part.

Run ci-steps-4: ``.ci/run`` on a clean clone of commit 6f2bfbe (the same table, docs
changed only), with an empty HOME, alone on the machine: 27 passed, 0 failed, in
10 min 31 s (631 s), 4,538 s of CPU time. Every step took 20 to 50% more wall time than
in ci-steps-3 (the bench, coverage and mutants 464 s against 373 s, with 2,038 s of CPU
against 1,610 s), so this machine's speed varies by that much from run to run. The gain
of 96 s from ci-steps-2b to ci-steps-3 lies within that spread and is not shown by these
runs alone; the order of the steps, which the tables give, is what changed.

Run ci-steps-6: ``.ci/run`` on a clean clone of commit 56c314d beside the project's
lock, with an empty HOME, alone on the machine: 36 passed, 0 failed, in 16 min 35 s
(995 s). The table now takes B1 as the level under work. B1's metal-only stages need
B0's synthesis (18 s) and whole layout (124 s, at the 8 threads it was released
with), then B1's stages (101 s), the equivalence of B1's final netlist with scan held
off (225 s) and the early checks of B0's placed layout and B1's final DEF (212 s and
234 s). B1's bench, coverage and mutants took 378 s at 7 threads from the start, and
its proofs 124 s. The steps of the released levels (syntheses, equivalence and early
checks of release 1.0, ECO 1 and the speed grade) wait behind these for threads and
end the run, so it is 7 min 29 s longer than ci-steps-5 with B0.

Run ci-steps-7: ``.ci/run`` on a clean clone of commit f7fc459 beside the project's
lock, with an empty HOME, alone on the machine: 43 passed, 1 failed, in 31 min 13 s
(1,873 s), 12,539 s of CPU. The table now takes B1 and mipgen_1250, both with the
reset gating, as the levels under work: each runs its bench, coverage and mutants
(645 s and 601 s at 7 threads), its synthesis and placement, the placed-layout and
floorplan checks, the early check of the placed layout (412 s and 307 s) and the
equivalence of the placed netlist; the reset cases take 33 s to 149 s each at 4
threads. B0 is placed rather than routed. The one failure was the speed grade's
floorplan check, whose reference, release 1.0's final DEF, CI does not build::

   FAIL CHECK_REFERENCE_DEF /work/ci-gating/build/flow/results/asap7/mipgen/base/6_final.def cannot be read

CI now runs that check without the reference (84 of 84 checks pass), and the pins,
die, rows and macros against 1.0's stay with the sign-off's frozen check and ``make
grade-checks``. The released levels' steps wait for threads behind the two function
runs, and B0's synthesis started at 1,383 s; 12,539 s of CPU would fit in 14 min at 15
threads.

Run ci-steps-8: ``.ci/run`` on a clean clone of commit cd5e8a3 beside the lock, with an
empty HOME, alone on the machine: 44 passed, 0 failed, in 36 min 51 s (2,211 s),
14,753 s of CPU. The bench, coverage and mutants of B1 and mipgen_1250 took 731 s and
626 s, their early checks 423 s and 393 s, and B0's early check, which starts last
(B0's synthesis at 1,530 s), 532 s; the same steps took 10 to 30% longer than in
ci-steps-7. The table was not reordered.
