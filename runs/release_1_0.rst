Release 1.0
===========

Run release-1.0: ``make release`` in a clean clone of commit bd47a6f, with an empty
build folder, at 8 threads for the flow and ``-j 8`` for the sign-off command. It
rebuilt synthesis, the layout to GDS, ran ``signoff run signoff/mipgen.toml --release``,
``make checks``, ``make views`` and ``make views-check``. The layout is the one of
commit 5569f35 (runs signoff-4 and signoff-5): the flow's inputs have not changed
since, and every recorded figure came out equal to signoff-5's.

Verdict::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_tile_cycles=256 bench_lanes=4 synth_cells=55214 die_area_um2=31783
   core_area_um2=30996 cell_area_um2=10154 wire_length_um=4.1591e+05 power_mw=68.678
   period_ns=0.889 setup_slack_ns=0.049935 hold_slack_ns=0.007588 ...
   SIGNOFF PASS mipgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars hold: no pending row, and the record within 2% of
``runs/signoff.csv``. ``make checks``: 6 passed, 0 failed, with the same figures as
on signoff-5 (``runs/signoff_outline.rst``). ``make views-check``::

   check_views: func, 1188 slacks at SS compared, largest difference -0.6 ps setup, -0.4 ps hold (limit 5)
   check_views: func pass
   check_views: shift, 68 slacks at SS compared, largest difference -0.5 ps setup, -0.5 ps hold (limit 5)
   check_views: shift pass

A first rehearsal of the same command in a clean clone outside the project's usual
parent folder gave the same figures and ``SIGNOFF PASS mipgen: 28 passed``, with the
lock check not applicable there, since it compares the project with a lock that only
the usual parent holds; release-1.0 was therefore run again where the lock is
compared. Both runs wrote byte-identical LEF, netlist, Liberty and SDC views. The whole
of ``make release`` took 31 min 15 s in release-1.0 (32 min 24 s in the rehearsal).

DRC windows: the sign-off draw of release-1.0 and the draws with seeds 2, 3 and 4 on
the same layout (``signoff run ... --only drc --seed N``) all passed, with 0 markers
in judged rules.

Hand-off files
--------------

``build/views`` of release-1.0, bytes:

.. list-table::
   :header-rows: 1

   * - file
     - size
   * - mipgen.gds
     - 105,893,490
   * - mipgen.lef
     - 165,457
   * - mipgen.v
     - 8,506,177
   * - mipgen_SS.spef, mipgen_TT.spef, mipgen_FF.spef
     - 70,650,983; 70,651,017; 70,651,116
   * - mipgen_func_SS.lib, _TT, _FF
     - 1,797,449; 1,784,441; 1,775,848
   * - mipgen_shift_SS.lib, _TT, _FF
     - 1,805,659; 1,792,603; 1,784,478
   * - mipgen_func.sdc, mipgen_shift.sdc
     - 321,869; 322,468
   * - mipgen_running_sums.rpt
     - 30,369
   * - mipgen_m7.rpt
     - 425

Excerpt of ``mipgen_running_sums.rpt``::

   report_loops: SS libraries, constraints constraints/mipgen_func.sdc with the timing derates
   they set, clocks propagated, parasitics build/views/mipgen_SS.spef
   loop u_reduce.l4_sum_q[23]$_DFF_P_                        74.2 ps
   loop u_reduce.l4_sum_q[167]$_DFF_P_                       99.1 ps
   ...
   level-4 running sums      192 registers, worst slack 74.2 ps at u_reduce.l4_sum_q[23]$_DFF_P_
   level-5 running sum       104 registers, worst slack 87.0 ps at u_reduce.l5_sum_q[25]$_DFF_P_
   report_loops: no exception names a running sum, and every loop register has a timed path
   report_loops: every running-sum loop meets setup as a single-cycle path

Excerpt of ``mipgen_m7.rpt``::

   layout: .../build/flow/results/asap7/mipgen/base/6_final.def, die x 0.000 to 225.504 um
   reserved tracks: 1175, at x = 0.000 + 0.016 + 0.192 m um (every third M7 track)
   rule: each M7 shape a 0.032 um wide rectangle centred on a free M7 track, none within
   0.048 um of a reserved track's centre line
   PASSED: 117251 M7 shapes, 0 faults
