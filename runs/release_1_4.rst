Release 1.4
===========

Release 1.4 adds mipgen_l8_b0, stepping B0 of the eight-lane block
(``runs/b0_closure.rst``), beside the four released levels, which it rebuilds and signs
off again. Its checksums (runs/release_1_4.sha256) come from an empty build of commit
9945211 on a clean clone, equal to the working build.

Run release-1.4-a (stopped)
---------------------------

``make release`` in a clean clone of commit b1d6463. All five layouts rebuilt and
matched their checksums (``check-release-1.0`` to ``check-release-1.4``), and B0's views
were written. Two sign-off runs failed::

   release: signoff-mipgen_l8 FAILED (exit -9) after 637 s
   release: signoff-mipgen_l8_b0 FAILED (exit 1) after 2195 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mipgen_l8_b0: run once with --record, and commit it
   SIGNOFF FAIL mipgen_l8_b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The kernel ended mipgen_l8's sign-off run for memory (17.2 GB resident) while B0's ran
beside it and a formal proof run of about 5 GB shared the machine. B0's sign-off run
passed every other check, and failed only the record, since no recorded run of the
level had written its figures to runs/signoff.csv. The run was stopped at about
2,700 s. A sign-off run of B0 with ``--record`` on the same layout (run
b0-signoff-record, SIGNOFF PASS, 29 passed) wrote the row, committed in 6cc1129, and
the two eight-lane sign-off runs now count 18 GB in ``scripts/signoff.steps``.

Run release-1.4-b (stopped)
---------------------------

``make release`` in a clean clone of commit 6cc1129, with nothing else on the machine.
Again every layout matched its checksums, and the kernel ended mipgen_l8's sign-off run
for memory (16.5 GB resident) 404 s after it started beside B0's::

   release: signoff-mipgen_l8 FAILED (exit -9) after 404 s

Each eight-lane sign-off run holds about 17 GB and starts tools of up to 5 GB beside
it (the mutant proofs' Yosys), so two of them do not fit in the machine's 47 GB. The
step table had counted them at 18 GB each. They now count 26 GB, so that the two never
run together while either can run beside a sign-off run of the smaller levels (commit
2481266). The run was stopped at about 1,100 s. A Yosys process of the ended run's
mutant proofs outlived it and was ended by hand before the next run.

Run release-1.4
---------------

``make release`` in a clean clone of commit 2481266 beside the project's lock, with an
empty build folder, alone on the machine: 45 steps passed, 0 failed, in 1 h 35 min 33 s
(5,733 s). It rebuilt the sources, syntheses and layouts of the five levels (each
layout at 8 threads), compared each rebuild with its release checksums, signed off each
level with the release bars at ``-j 7``, ran the project checks of each level and B0's
self-test, wrote the hand-off views of the five levels and checked them against flat
timing, and compared the 1.1, 1.2 and B0 abstracts with their references.

Verdicts::

   signoff-mipgen_l8_b0     SIGNOFF PASS mipgen_l8_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-mipgen_l8        SIGNOFF PASS mipgen_l8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-mipgen_1250      SIGNOFF PASS mipgen_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-mipgen           SIGNOFF PASS mipgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-mipgen_eco1      SIGNOFF PASS mipgen_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   b0-checks                10 passed, 0 failed
   b0-checks-selftest       12 passed, 0 failed
   l8-checks                7 passed, 0 failed
   check-release-1.0 to 1.4 check_release: all 3 files equal release 1.0 (1.1, 1.2, 1.3, 1.4)
   check-lef-b0             compare_abstract: ok mipgen, outline 235.8720 x 147.4200 um, 715 signal and 2 supply pins with 976 shapes equal, all 1229 reserved M7 tracks open in both
   45 passed, 0 failed
   release: all five levels passed

B0's sign-off gave the figures of run b0-signoff-record to the last digit (record 21 of
21)::

   mipgen_l8_b0 synth_cells=69524 cell_area_um2=12008 power_mw=80.365 period_ns=0.889 setup_slack_ns=0.024598 hold_slack_ns=0.00154

B0's views against flat timing, largest differences (limit 5 ps)::

   func  1188 slacks: SS -0.7 / -0.3 ps, TT -0.4 / -0.2 ps, FF -0.4 / -0.2 ps (setup / hold)
   shift   68 slacks: SS -0.5 / -0.4 ps, TT -0.4 / -0.3 ps, FF -0.5 / -0.2 ps

Not run in this run: ``make release-checks-selftest`` (the faulty copy of B0's DEF among
its cases) and the ECO 2 trial, which was made on the same base before it
(``runs/b0_eco2_trial.rst``).
