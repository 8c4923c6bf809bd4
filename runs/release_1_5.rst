Release 1.5
===========

Release 1.5 adds mipgen_l8_b1, stepping B1, the metal-only ECO 2 on B0's routed layout
(``runs/b1_change.rst``), beside the five released levels, which it rebuilds and signs
off again. Its checksums (runs/release_1_5.sha256) come from an empty build of commit
47ead20 on a clean clone, equal to the working build. B1's recorded sign-off run
(b1-signoff-record, SIGNOFF PASS) wrote its row in runs/signoff.csv before this run.

Run release-1.5
---------------

``make release`` in a clean clone of commit a916de6 with an empty build folder, alone on
the machine: 57 steps passed, 0 failed, in 2 h 20 min 50 s (8,450 s). It rebuilt the sources,
syntheses and layouts of the six levels (each layout at the thread count it was released
with, B1's stages at 4), compared each rebuild with its release checksums, signed off
each level with the release bars at ``-j 7``, ran the project checks of each level and
the self-tests of B0's and B1's own checks and of B1's splice, compared B1's masks with
B0's, wrote the hand-off views of the six levels, checked them against flat timing, and
compared the 1.1, 1.2, B0 and B1 abstracts with their references.

The clone stood in /tmp, away from the project's lock folder, so the lock check of each
sign-off run found no lock to compare and reads not applicable, where release-1.4's runs
passed it. Each
level's other checks passed. The lock was compared in run b1-signoff-record (3 of 3)
and in CI's lock and design checks of every level (run ci-steps-6).

Verdicts::

   signoff-mipgen_l8_b1     SIGNOFF PASS mipgen_l8_b1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff-mipgen_l8_b0     SIGNOFF PASS mipgen_l8_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff-mipgen_l8        SIGNOFF PASS mipgen_l8: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-mipgen_1250      SIGNOFF PASS mipgen_1250: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff-mipgen           SIGNOFF PASS mipgen: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-mipgen_eco1      SIGNOFF PASS mipgen_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   b1-checks                10 passed, 0 failed
   b1-checks-selftest       2 passed, 0 failed
   b1-eco-selftest          m3 and six refusals, each as it must
   b1-masks                 masks cut again: M1 M2 V1 V2 M3 V3 M4
   b0-checks                10 passed, 0 failed
   b0-checks-selftest       12 passed, 0 failed
   check-release-1.0 to 1.5 check_release: all 3 files equal release 1.0 (1.1, 1.2, 1.3, 1.4, 1.5)
   check-lef-b1             compare_lef: ok mipgen, 717 pins with 976 shapes and 1241 obstruction shapes equal
   check-lef-b0             compare_abstract: ok mipgen, outline 235.8720 x 147.4200 um, 715 signal and 2 supply pins with 976 shapes equal, all 1229 reserved M7 tracks open in both
   57 passed, 0 failed
   release: all six levels passed

B1's sign-off gave the figures of run b1-signoff-record to the last digit (record 21 of
21)::

   mipgen_l8_b1 synth_cells=69496 cell_area_um2=12008 power_mw=80.393 period_ns=0.889 setup_slack_ns=0.024598 hold_slack_ns=0.00154

B1's views against flat timing, largest differences (limit 5 ps)::

   func  1188 slacks: SS -0.7 / -0.3 ps, TT -0.4 / -0.2 ps, FF -0.4 / -0.2 ps (setup / hold)
   shift   68 slacks: SS -0.8 / -0.5 ps, TT -0.5 / -0.3 ps, FF -0.4 / -0.2 ps

The masks cut again for B1, from ``make b1-masks``: M1, V1, M2, V2, M3, V3 and M4. M1's
own shapes are B0's; it is cut again for the M1 pads of 35 V1 vias that the change adds
or removes. Every base layer and every layer from V4 up is B0's.

The three eight-lane sign-off runs (about 31 to 34 min each at 7 threads) never ran
together, and with two sign-off runs on 14 threads the project checks and views waited
until the last runs ended at 6,442 s, so the run took 45 min more than release-1.4's
five levels.

``make release-checks-selftest`` ran afterwards on the same clone, in 48 s: every case
failed on its fault as it must, B1's among them (its DEF with one extra M7 shape, and
the mask comparison with only M2, V2 and M3 allowed, which names M1, V1, V3 and M4).

Not run in this run: the targets that are recorded once rather than in every release
(``make b1-survivor-18``, ``make b0-bench-on-b1``, ``make b1-bench-on-b0``, ``make
b0-markers``, ``make b1-paths``).
