Release 1.1
===========

Run release-1.1: ``make release`` in a clean clone of commit fd4e987, beside the
project's lock, with an empty build folder, at 8 threads for the flow and ``-j 8``
for the sign-off command, 62 min 40 s in all. It rebuilt the 1.0 synthesis and layout
to GDS, the patched sources, their synthesis and the ECO stages on the routed 1.0
database, signed off both levels with the release bars one after the other, ran
``make checks`` and ``make eco-checks``, the views and their check for both levels,
``make check-lef`` and ``make check-release-1.0``.

Verdicts::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mipgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 216 s
           note: placement: frozen.except allows 7 changes
           note: clock_tree: frozen.except allows 24 changes
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_tile_cycles=256 bench_lanes=4 synth_cells=55230 die_area_um2=31783
   core_area_um2=30996 cell_area_um2=10181 wire_length_um=4.1732e+05 power_mw=68.684
   period_ns=0.889 setup_slack_ns=0.050107 hold_slack_ns=0.007588 ...
   SIGNOFF PASS mipgen_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   check_release: all 3 files equal release 1.0
   compare_lef: ok mipgen, 717 pins with 964 shapes and 1187 obstruction shapes equal
   signoff: both levels passed
   release: both levels passed

The release bars hold on both levels: no pending row, and every recorded figure within
2% of ``runs/signoff.csv``. The rebuilt 1.0 synthesized netlist, final netlist and
final DEF equal the checksums of the release 1.0 build, and the 1.0 LEF its own. The
ECO's final DEF is byte for byte the one of signoff-eco-2 in the project's tree.
``make checks`` and ``make eco-checks``: 6 passed, 0 failed each. ``make views-check``
and ``make eco-views-check``, identical on both levels::

   check_views: func, 1188 slacks at SS compared, largest difference -0.6 ps setup, -0.4 ps hold (limit 5)
   check_views: shift, 68 slacks at SS compared, largest difference -0.5 ps setup, -0.5 ps hold (limit 5)

Timing of mipgen_eco1 (ps, extracted, 5% OCV, TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - release 1.0 setup, hold
   * - func SS
     - +50.1
     - +23.5
     - +49.9, +23.5
   * - func TT
     - +183.9
     - +14.0
     - +189.7, +14.0
   * - func FF
     - +234.2
     - +7.6
     - +239.8, +7.6
   * - shift SS
     - +4,308.3
     - +23.5
     - +4,338.8, +23.5
   * - shift TT
     - +4,470.4
     - +14.0
     - +4,493.3, +14.0
   * - shift FF
     - +4,560.8
     - +7.6
     - +4,578.0, +7.6

Frozen figures: 202 cells added, 7 removed, 0 resized, 0 moved, 371 nets rerouted.
Coverage 100% of lines and 99.76% of branches, mutants 96.7% and 90% in control logic.
Static drop 0.573%, power 68.68 mW at TT.

Hand-off files
--------------

``build/eco1/views`` of release-1.1, bytes. The LEF, netlist, SPEF, Liberty and SDC
files are byte for byte those of ``make eco-views`` in the project's tree. The GDS
differs from that build only in its date fields, and the two reports in the paths
that they name.

.. list-table::
   :header-rows: 1

   * - file
     - size
   * - mipgen.gds
     - 106,145,704
   * - mipgen.lef (the 1.0 file)
     - 165,457
   * - mipgen.v
     - 8,531,621
   * - mipgen_SS.spef, mipgen_TT.spef, mipgen_FF.spef
     - 70,894,118; 70,894,152; 70,894,251
   * - mipgen_func_SS.lib, _TT, _FF
     - 1,797,202; 1,784,726; 1,776,055
   * - mipgen_shift_SS.lib, _TT, _FF
     - 1,805,102; 1,792,878; 1,784,613
   * - mipgen_func.sdc, mipgen_shift.sdc
     - 336,941; 337,540
   * - mipgen_running_sums.rpt
     - 30,393
   * - mipgen_m7.rpt
     - 439
   * - rtl/ (23 files) and mipgen_rtl.f
     - the patched RTL for the top's simulation; 512

CI on a clean clone of commit f93d48f, with an empty HOME, passed 14 of 14 steps in
19 min 47 s, of which the ECO level's steps took about 7 min.
