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
