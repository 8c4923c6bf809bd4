Stepping B1, ECO 2 in metal only
================================

Stepping B1 (mipgen_l8_b1, release 1.5) is ECO 2 made on B0's final DEF as
released in 1.4. Format code 3 becomes RGBX8 UNORM and the metal revision 0x01.
The edit is the trial's (``runs/b0_eco2_trial.rst``) made a level of its own,
with two more stops in the edit script: it fails unless the nets that it touches
are those of ``b1/nets.txt``, and unless the two ties of metal-revision bit 0 are
the only cells that gain a first connection or lose a last one.

The layout stages ran from make (``make b1-layout``) after ``make
check-release-1.4`` had passed on the rebuilt B0, in 1 min 46 s at 4 threads
(run b1-layout-1). Their final DEF is byte for byte the trial's. Sign-off then ran
once without the record row (run b1-signoff-trial) and once with ``--record``
(run b1-signoff-record), on the same layout and sources apart from the bench
patches, which were finished in between.

The edit
--------

The edit's records (build/b1/flow/results/asap7/mipgen/base)::

   [INFO FLW-1105] head_format[1] _002836_: 1 functional and 1 scan loads
   [INFO FLW-1105] head_format[0] _002835_: 1 functional and 1 scan loads
   [INFO FLW-1115] 2 cells gain a first or lose a last connection: metal_revision_0_opposite u_apb_regs.g_metal_revision\[0\].u_bit.g_low.u_tie
   [INFO FLW-1109] 5 cells used, 8 nets changed
   [INFO FLW-1112] 81865 nets held as special wiring, 8 to route

.. list-table:: Cells whose connections change (eco2_cells.txt)
   :header-rows: 1

   * - cell
     - master
     - pins before, after
     - change
   * - spare_3_6_inv_x2
     - INVx2
     - 1, 2
     - A from spare_3_6_lo to _002836_, Y drives eco2_head_format_1
   * - spare_3_6_inv_x4
     - INVx4
     - 1, 2
     - A from spare_3_6_lo to _002835_, Y drives eco2_head_format_0
   * - spare_3_6_nand2_x1
     - NAND2x1
     - 2, 3
     - A eco2_head_format_1, B _002835_, Y drives eco2_admit_bit_1_n
   * - spare_3_6_nand2_x2
     - NAND2x2
     - 2, 3
     - A eco2_head_format_0, B _002836_, Y drives eco2_admit_bit_0_n
   * - hold4054
     - BUFx2
     - 2, 2
     - A from _002836_ to eco2_admit_bit_1_n
   * - _079364_
     - INVx1
     - 2, 2
     - A from _002835_ to eco2_admit_bit_0_n
   * - metal_revision_0_opposite
     - TIEHIx1
     - 0, 1
     - H drives _025701_, the first connection
   * - u_apb_regs.g_metal_revision[0].u_bit.g_low.u_tie
     - TIELOx1
     - 1, 0
     - L leaves _025701_, the last connection

The spares are 5.2 to 7.6 um from the cells they join, as in the trial. All eight
nets were routed anew on M2 to M4, since none reached V4 in B0.

Checks on the layout
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan chains against B0's (``make b1-chains``)
     - 17 chains, 0 faults, flop by flop as B0's
   * - openroad's rule check in the changed box (``make b1-drc``)
     - 40 markers on B0, 40 on B1, 0 new, 0 gone
   * - spares with the used list (``make b1-check-spares-used``)
     - 17 checks passed; unused INV and NAND2 within 20.49 and 20.53 um of every
       core point (bound 26.25 um), the other types within 16.96 um as on B0
   * - B0's spare check on B1 (``scripts/check_spares.py`` without the list)
     - fails as expected: 6 spare inputs untied, 4 outputs driven, 77 clusters
   * - tie check (``make b1-check-metal-revision``)
     - 17 checks passed, metal revision 0x01 from 8 ties, bit 0 from
       metal_revision_0_opposite, its TIELO 0.000 um beside it with the output open
   * - self-tests (``make b1-checks-selftest``, ``make b1-eco-selftest``)
     - 2 of 2, and the change made again with M3 on top passed the rule check with
       nets extended; raised, held_rewired, cell_moved, pin_missed, drc_more and
       scan_moved each refused
   * - masks (``make b1-masks``)
     - M1, V1, M2, V2, M3, V3 and M4 changed, every other layer the same

The layer-by-layer comparison of B1's GDS with B0's (``build/b1/masks.txt``)::

   layer  name                 base        new    added  removed  instances verdict
   19/0   M1                   2458       2458        0        0         35 changed
   20/0   M2                 359130     359127       24       27         76 changed
   21/0   V1                  14601      14601        0        0         35 changed
   25/0   V2                      1          1        0        0         41 changed
   30/0   M3                 313332     313350       31       13         68 changed
   35/0   V3                      1          1        0        0         27 changed
   40/0   M4                 134394     134407       15        2         27 changed
   masks cut again: M1 M2 V1 V2 M3 V3 M4

M1's own shapes are unchanged. It is cut again because the router's V1 via cells
carry an M1 pad, and 35 such vias are added or removed.

Sign-off
--------

Run b1-signoff-trial (``signoff run signoff/mipgen_l8_b1.toml -j 6``, before the
bench patches were final) passed 29 checks and failed only the record check,
since ``runs/signoff.csv`` had no row for the level::

   PASS  frozen       16 of 16 items passed, 279 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mipgen_l8_b1: run once with --record, and commit it
   SIGNOFF FAIL mipgen_l8_b1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Run b1-signoff-record (``signoff run signoff/mipgen_l8_b1.toml -j 10 --record``), on
the final sources, wrote B1's row in ``runs/signoff.csv``::

   PASS  frozen       16 of 16 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 1377 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mipgen_l8_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its worst slacks are B0's to the last digit: setup at SS +24.6 ps (func) and
+4,343.6 ps (shift), hold +12.7 ps at SS and +1.5 ps at FF in both modes. The paths
through the changed pins (``make b1-paths``, with each level's sign-off parasitics)
move as follows:

.. list-table:: Changed paths, slack in ps
   :header-rows: 1

   * - pin
     - setup at SS, B0
     - setup at SS, B1
     - hold at FF, B0
     - hold at FF, B1
   * - hold4054/A (h1's load, through spare_3_6_nand2_x1)
     - +400.1
     - +351.6
     - +17.2
     - +36.5
   * - _079364_/A (h0's load, through spare_3_6_nand2_x2)
     - +447.1
     - +407.8
     - +36.8
     - +45.3

The spare gates add about 45 ps to paths that had over 400 ps to spare, and the hold
margins grow, so no repair was needed. Power on the workload at TT is 80.39 mW
(B0 80.36 mW, on its own bench's workload), leakage 1.14 mW, IR drop VDD 0.55% and
VSS 0.72%, as on B0. ``make b1-checks`` passed 10 of 10 on the recorded run's
parasitics in 4 min 58 s, ``make ci-b1-equiv`` proved B1's final netlist, with scan
held off, equal to the patched RTL in 3 min 46 s, and B1's views matched flat timing
within 0.8 ps at SS, TT and FF (``make b1-views-check``).

Verification
------------

The bench of run b1-signoff-record took 17.71 s of simulation in its twelve runs
(15.18 s in run b1-function alone on the machine). Coverage is 99.77% of lines (1,303
of 1,306) and 99.52% of branches (825 of 829); the new uncovered line is the code-3
arm of the encode lane's format select, which B1 can no longer reach. Mutants: 28 of
30 caught, and 18 of 20 in control logic.

.. list-table:: Survivors of B1's draw
   :header-rows: 1

   * - survivor
     - mutant
     - case or proof
   * - 18
     - bit 24 of the synchronized beat count stuck at 0
     - ``make b1-survivor-18``: 2^17 + 1 tiles to a disabled target, BEAT_COUNT reads
       0x01000080 (92 s of simulation, 2 min 27 s); on the mutant copy
       ``make b1-survivor-18-mutant`` fails with "apb read of 010: 00ffff7f, expected
       01000080"
   * - 20
     - xt_level_q[2] stuck at 1 in the level-7 shift of the cross-tile normalize
     - proved to change no output (``make b1-proofs``, 7 s): the cross-tile level is
       6 to 13 and never 3; the proof fails on its bad input
   * - 30 (B0's draw)
     - order flag of target 4 stuck at 1
     - caught now by +test=errors, whose first tiles after a core reset are at (1,0)
   * - 94, 106
     - B0's 94 and 107
     - B0's 16 proofs pass on B1's RTL, and each fails on its bad input
       (``make b1-proofs``, ``make b1-proofs-bad``)

``make b0-bench-on-b1`` fails B0's bench on B1's RTL with "apb read of 014: 4d470101,
expected 4d470100" and "apb read of 008: 00000000, expected 00000002", and ``make
b1-bench-on-b0`` fails B1's bench on B0's RTL with "apb read of 014: 4d470100,
expected 4d470101" and "tile 25 (target 2 x 1 y 1 format 3) sent no beat, 48
expected", as each must.

Not checked
-----------

The six M6 keep-out markers of ``runs/b0_markers.rst`` lie on B0's wiring, which B1
keeps, and are not resolved. The sign-off command still counts survivors 18, 20, 94
and 106, whose case and proofs run outside it.
