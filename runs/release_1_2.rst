Release 1.2
===========

Run release-1.2: ``make release`` in a clean clone of commit 783e937, beside the
project's lock, with an empty build folder, at 8 threads for the flow and ``-j 8``
for the sign-off command, 3 h 5 min 58 s in all (11,158 s; a CI run shared the machine
for its first 40 minutes). It rebuilt the 1.0 synthesis and layout to GDS, ECO 1's
patched sources, their synthesis and the ECO stages on the routed 1.0 database, and
mipgen_1250's patched sources, synthesis at 800 ps and layout to GDS; signed off the
three levels with the release bars one after the other; ran ``make checks``, ``make
eco-checks`` and ``make grade-checks``, ``make check-release-1.0`` and ``make
check-release-1.1``; wrote the views of the three levels and checked them against
flat timing (mipgen_1250 at SS, TT and FF); and ran ``make check-lef`` and ``make
check-lef-1250``.

Verdicts::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mipgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 286 s
           note: placement: frozen.except allows 7 changes
           note: clock_tree: frozen.except allows 24 changes
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mipgen_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 466 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_tile_cycles=256 bench_lanes=4 synth_cells=55425 die_area_um2=31783
   core_area_um2=30996 cell_area_um2=10310 wire_length_um=4.1955e+05 power_mw=73.595
   period_ns=0.8 setup_slack_ns=0.033674 hold_slack_ns=0.00734 timed_endpoints=62976
   exceptions=20 excepted_endpoints=1618 max_delays_ns=15.8 tile_cycles_x_lanes=1024
   SIGNOFF PASS mipgen_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

   checks: 6 passed, 0 failed          (make checks, mipgen)
   checks: 6 passed, 0 failed          (make eco-checks)
   checks: 7 passed, 0 failed          (make grade-checks)
   check_release: all 3 files equal release 1.0
   check_release: all 3 files equal release 1.1
   signoff: all three levels passed
   compare_lef: ok mipgen, 717 pins with 964 shapes and 1187 obstruction shapes equal
   compare_abstract: ok mipgen, outline 225.5040 x 140.9400 um, 715 signal and 2 supply
     pins with 964 shapes equal, all 1175 reserved M7 tracks open in both; other
     obstructions not compared (1187 shapes, 1187 in the reference)
   release: all three levels passed

The release bars hold on the three levels: no pending row, and every recorded figure
within 2% of ``runs/signoff.csv``. mipgen and mipgen_eco1 gave the figures of
release-1.1, and mipgen_1250 those of signoff-1250-1 (``runs/grade1250_closure.rst``)
to the last digit. The rebuilt 1.0 synthesized netlist, final netlist and final DEF
equal the release 1.0 checksums, the 1.0 LEF its own, and the ECO netlists and final
DEF the release 1.1 checksums. The mipgen_1250 synthesized netlist, final netlist and
final DEF of this run are recorded in ``runs/release_1_2.sha256`` (written by
``scripts/release_checksums.sh 1.2``), which ``make check-release-1.2`` compares with
a rebuild; that comparison was run on this clone afterwards (all 3 files equal) and
seen failing on a DEF with one extra M7 shape (``make release-checks-selftest``).

The lock was checked inside the sign-off run of each level, since the clone stood
beside the project's lock.

Timing of mipgen_1250
---------------------

ps, extracted, 5% OCV, 800 ps at SS, TNS 0 everywhere; release 1.1 beside it at 889 ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - release 1.1 setup, hold
   * - func SS
     - +33.7
     - +21.3
     - +50.1, +23.5
   * - func TT
     - +122.8
     - +11.2
     - +183.9, +14.0
   * - func FF
     - +165.8
     - +7.3
     - +234.2, +7.6
   * - shift SS
     - +4,361.2
     - +21.3
     - +4,308.3, +23.5
   * - shift TT
     - +4,507.7
     - +11.2
     - +4,470.4, +14.0
   * - shift FF
     - +4,588.1
     - +7.3
     - +4,560.8, +7.6

Mean clk_core arrival at the registers, sign-off clocks: 238.6 / 176.6 / 142.1 ps at
SS / TT / FF (1.0: 251.3 / 187.2 / 151.2); pclk 90.7 / 66.1 / 52.2 ps; clock skew
35.9 ps, port-register skew 6.8 ps. ``make grade-checks``: utilization 54.08% by the
plan's definition (limit 62%), 64,786 standard cells of which 1,920 SLVT (2.96%),
running sums level 4 +90.9 ps and level 5 +75.2 ps as single-cycle loops, port
registers within 9.3 ps of the mean, 0 faults in 116,492 M7 shapes, 17 chains
shifted, four-state reset passed, floorplan 0 of 94 checks failed. Power 73.60 mW on
+test=workload at TT (leakage 1.14 mW, SRAMs 54.00 mW), static drop VDD 0.59% and
VSS 0.72%. Coverage 100% of lines and 99.76% of branches, mutants 96.7% and 90% in
control logic (survivors 18, 95 and 109, all in released logic).

Views against flat timing, ``make grade-views-check`` at each corner::

   check_views: func, 1188 slacks at SS compared, largest difference -0.5 ps setup, -0.3 ps hold (limit 5)
   check_views: shift, 68 slacks at SS compared, largest difference -0.4 ps setup, -0.4 ps hold (limit 5)
   check_views: func, 1188 slacks at TT compared, largest difference -0.4 ps setup, -0.2 ps hold (limit 5)
   check_views: shift, 68 slacks at TT compared, largest difference -0.4 ps setup, -0.2 ps hold (limit 5)
   check_views: func, 1188 slacks at FF compared, largest difference -0.3 ps setup, -0.3 ps hold (limit 5)
   check_views: shift, 68 slacks at FF compared, largest difference -0.4 ps setup, -0.2 ps hold (limit 5)

``make views-check`` and ``make eco-views-check`` (SS) gave 0.6 / 0.4 ps (func) and
0.5 / 0.5 ps (shift) on both earlier levels, as in release-1.1.

The clock insertion delays that the release-1.2 Liberty files give (first slew index,
rise) are those of the integration notes: clk_core 162.9 to 253.3 ps at SS, 122.5 to
186.5 at TT, 98.7 to 148.7 at FF; pclk 64.3 to 78.2, 48.9 to 57.8, 39.8 to 46.7.

Hand-off files
--------------

``build/grade1250/views`` of release-1.2, bytes:

.. list-table::
   :header-rows: 1

   * - file
     - size
   * - mipgen.gds
     - 107,193,134
   * - mipgen.lef (byte for byte the 1.0 file)
     - 165,457
   * - mipgen.v
     - 8,706,054
   * - mipgen_SS.spef, mipgen_TT.spef, mipgen_FF.spef
     - 69,564,762; 69,564,762; 69,564,756
   * - mipgen_func_SS.lib, _TT, _FF
     - 1,807,208; 1,926,248; 1,893,598
   * - mipgen_shift_SS.lib, _TT, _FF
     - 1,815,582; 1,934,586; 1,903,148
   * - mipgen_func.sdc, mipgen_shift.sdc
     - 319,379; 319,978
   * - mipgen_running_sums.rpt
     - 29,945
   * - mipgen_m7.rpt
     - 449
   * - rtl/ (23 files) and mipgen_rtl.f
     - the level's patched RTL for the top's simulation; 512

The two reports name the clone's paths, so their sizes follow the folder they are
written in.

CI
--

CI on a clean clone of commit 783e937, with an empty HOME and beside the release run,
passed 18 of 18 steps in 40 min 14 s (2,414 s). A first attempt in a stripped
environment failed its synthesis steps, since the flow's installation path was not
set; CI reads it from the machine's environment like every other build.

CI on a clean clone of commit b90bf0d (this record's parent, with the release 1.2
checksums), with an empty HOME and alone on the machine, passed 18 of 18 steps in
39 min 8 s (2,348 s), over the 25 minutes planned for it.
