Release 1.3
===========

Release 1.3 adds mipgen_l8, the eight-lane level (``runs/l8_closure.rst``), beside the
three released levels, which it rebuilds and signs off again.

Run release-1.3-a (stopped)
---------------------------

``make release`` in a clean clone of commit 7e64ecd. All four layouts rebuilt and
matched their checksums (``check-release-1.0`` to ``check-release-1.3``), and
mipgen_l8's sign-off run passed 28 checks and failed one::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 75 locked files are missing or changed: flow/views_model.tcl
   SIGNOFF FAIL mipgen_l8 (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults

That commit had given the flow's model script, a file of release 1.0 and locked, a hook
for the level's timer setting (``runs/l8_closure.rst``, run l8-views-1). Every sign-off
run of the four levels would have failed the same way, so the run was stopped at
2,100 s. The locked script went back as released (commit d0da3aa), and the setting moved
into a wrapper in ``tools/`` that runs the locked script unchanged (commit f6a30fa).

Run release-1.3
---------------

``make release`` in a clean clone of commit f6a30fa beside the project's lock, with an
empty build folder, alone on the machine: 35 steps passed, 0 failed, in 1 h 25 min 36 s
(5,136 s), 55,362 s of CPU time. It rebuilt the sources, syntheses and layouts of the
four levels (each layout at 8 threads), compared each rebuild with its release
checksums, signed off each level with the release bars at ``-j 7``, two at a time, ran
the project checks of each level, wrote the hand-off views of the four levels and
checked them against flat timing (mipgen_1250 and mipgen_l8 at SS, TT and FF, the others
at SS), and compared the 1.1 and 1.2 abstracts with 1.0's.

Verdicts::

   signoff-mipgen_l8        passed   SIGNOFF PASS mipgen_l8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-mipgen_1250      passed   SIGNOFF PASS mipgen_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-mipgen           passed   SIGNOFF PASS mipgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-mipgen_eco1      passed   SIGNOFF PASS mipgen_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   l8-checks                passed   7 passed, 0 failed
   grade-checks             passed   7 passed, 0 failed
   checks                   passed   6 passed, 0 failed
   eco-checks               passed   6 passed, 0 failed
   grade-checks-selftest    passed   5 passed, 0 failed
   check-release-1.0        passed   check_release: all 3 files equal release 1.0
   check-release-1.1        passed   check_release: all 3 files equal release 1.1
   check-release-1.2        passed   check_release: all 3 files equal release 1.2
   check-release-1.3        passed   check_release: all 3 files equal release 1.3
   check-lef                passed   compare_lef: ok mipgen, 717 pins with 964 shapes and 1187 obstruction shapes equal
   check-lef-1250           passed   compare_abstract: ok mipgen, outline 225.5040 x 140.9400 um, 715 signal and 2 supply pins with 964 shapes equal, all 1175 reserved M7 tracks open in both; other obstructions not compared (1187 shapes, 1187 in the reference)
   35 passed, 0 failed
   release: all four levels passed

Each level's lock (3 of 3) and record (18 of 18; 21 of 21 for mipgen_l8, whose goals add
three figures) passed, and the frozen tables of mipgen_eco1 (9 of 9) and mipgen_1250
(6 of 6). The recorded figures::

   mipgen       synth_cells=55214 cell_area_um2=10154 power_mw=68.678 period_ns=0.889 setup_slack_ns=0.049935 hold_slack_ns=0.007588
   mipgen_eco1  synth_cells=55230 cell_area_um2=10181 power_mw=68.684 period_ns=0.889 setup_slack_ns=0.050107 hold_slack_ns=0.007588
   mipgen_1250  synth_cells=55425 cell_area_um2=10310 power_mw=73.595 period_ns=0.8   setup_slack_ns=0.033674 hold_slack_ns=0.00734
   mipgen_l8    synth_cells=69561 cell_area_um2=11865 power_mw=80.737 period_ns=0.889 setup_slack_ns=0.040553 hold_slack_ns=0.012704
                bench_tile_cycles=128 bench_lanes=8 bench_tile_latency=78 die_area_um2=34772 tile_cycles_x_lanes=1024

mipgen, mipgen_eco1 and mipgen_1250 gave the figures of their own release runs to the last
digit, and mipgen_l8 those of l8-signoff-2 and l8-signoff-3. The four layouts are the
released ones bit for bit: the synthesized netlist, final netlist and final DEF of each
equal ``runs/release_1_0.sha256`` to ``runs/release_1_3.sha256``, and the 1.0 LEF its
own.

``make release-checks-selftest`` on this clone afterwards (10 s) showed every rebuild and
LEF comparison failing on its faulty copy, the new one among them::

   check_release: FAIL build/l8/flow/results/asap7/mipgen/base/6_final.def differs from release 1.3
   release-checks-selftest: every check failed on its fault, as it must

mipgen_l8's project checks
--------------------------

``make l8-checks`` with the sign-off parasitics at SS: scan shift through 17 chains
(clk_core chains of 964 and 965 flops, 12 and 4 of them; pclk chain of 234), the
four-state reset simulation, utilization 53.92% (planned 54% within 0.5), die 235.872 x
147.420 um (1.6000, 34,772.3 um2, at most 36,400), clk_core port registers within 11.3 ps
of the mean (limit 30), SLVT 1.81% (limit 35%), 0 faults in 127,976 M7 shapes, level-4
running sums +87.1 ps and level 5 +123.5 ps as single-cycle loops, and the floorplan
check (0 of 83 checks failed on the final layout)::

   ok   utilization 53.92%, planned 54% within 0.5 (cells 10978.3 um2, macros 7325.6 um2, core 33949.0 um2)
   ok   clk_core port registers: 872, farthest -11.3 ps from the mean (u_tile_in.skid_q[85]$_DFF_P_/CLK), limit 30 ps
   level-4 running sums      192 registers, worst slack 87.1 ps at u_reduce.l4_sum_q[95]$_DFF_P_
   level-5 running sum       104 registers, worst slack 123.5 ps at u_reduce.l5_sum_q[77]$_DFF_P_
   7 passed, 0 failed

Views against flat timing
-------------------------

::

   l8-views-check:    check_views: func, 1188 slacks at SS compared, largest difference -0.6 ps setup, -0.6 ps hold (limit 5)
   l8-views-check:    check_views: shift, 68 slacks at SS compared, largest difference -0.5 ps setup, -0.5 ps hold (limit 5)
   l8-views-check:    check_views: func, 1188 slacks at TT compared, largest difference -0.6 ps setup, -0.3 ps hold (limit 5)
   l8-views-check:    check_views: shift, 68 slacks at TT compared, largest difference -0.4 ps setup, -0.3 ps hold (limit 5)
   l8-views-check:    check_views: func, 1188 slacks at FF compared, largest difference -0.4 ps setup, -0.2 ps hold (limit 5)
   l8-views-check:    check_views: shift, 68 slacks at FF compared, largest difference -0.3 ps setup, -0.2 ps hold (limit 5)
   views-check:       func -0.6 / -0.4 ps, shift -0.5 / -0.5 ps at SS
   eco-views-check:   func -0.6 / -0.4 ps, shift -0.5 / -0.5 ps at SS
   grade-views-check: func -0.5 / -0.3, -0.4 / -0.2, -0.3 / -0.3 ps at SS, TT, FF; shift -0.4 / -0.4, -0.4 / -0.2, -0.4 / -0.2 ps

Hand-off files of mipgen_l8
---------------------------

``build/l8/views`` of release-1.3, bytes (the Liberty files equal those of run l8-views-2
byte for byte):

.. list-table::
   :header-rows: 1

   * - file
     - size
   * - mipgen.gds
     - 125,210,674
   * - mipgen.lef
     - 168,098
   * - mipgen.v
     - 10,485,074
   * - mipgen_SS.spef, mipgen_TT.spef, mipgen_FF.spef
     - 89,730,648; 89,730,656; 89,730,691
   * - mipgen_func_SS.lib, _TT, _FF
     - 1,801,481; 1,789,104; 1,764,646
   * - mipgen_shift_SS.lib, _TT, _FF
     - 1,810,031; 1,797,233; 1,773,067
   * - mipgen_func.sdc, mipgen_shift.sdc
     - 309,309; 309,908
   * - mipgen_running_sums.rpt
     - 29,688
   * - mipgen_m7.rpt
     - 435
   * - rtl/ (23 files) and mipgen_rtl.f
     - the level's patched RTL for the top's simulation; 512

The two reports name the clone's paths, so their sizes follow the folder they are
written in.

Steps and time
--------------

.. list-table::
   :header-rows: 1

   * - step
     - start, s
     - wall, s
     - CPU, s
     - threads
     - peak, GB
   * - syntheses (1.0, mipgen_l8, mipgen_1250, ECO 1)
     - 0, 9, 139, 412
     - 9, 12, 11, 14
     - 18, 28, 20, 25
     - 8
     - 0.7
   * - layouts (mipgen_l8, mipgen_1250, 1.0, ECO stages)
     - 22, 150, 290, 425
     - 118, 140, 122, 59
     - 393, 459, 332, 101
     - 8
     - 1.7
   * - signoff-mipgen_l8
     - 139
     - 1,853
     - 12,493
     - 7
     - 17.0
   * - signoff-mipgen_1250
     - 484
     - 1,849
     - 12,211
     - 7
     - 12.4
   * - signoff-mipgen
     - 1,993
     - 1,669
     - 11,072
     - 7
     - 13.4
   * - signoff-mipgen_eco1
     - 2,333
     - 1,838
     - 12,354
     - 7
     - 11.3
   * - l8-checks, grade-checks, checks, eco-checks, grade-checks-selftest
     - 3,661, 3,661, 3,902, 4,171, 3,915
     - 253, 241, 226, 231, 130
     - 290, 270, 254, 256, 157
     - 4
     - 1.3
   * - l8-views, views, eco-views, grade-views
     - 4,045, 4,128, 4,402, 4,492
     - 216, 204, 209, 217
     - 293, 291, 299, 302
     - 4
     - 1.2
   * - l8-views-check (SS, TT, FF), views-check, eco-views-check, grade-views-check (SS, TT, FF)
     - 4,261, 4,332, 4,611, 4,709
     - 541, 160, 175, 427
     - 1,446, 418, 425, 1,149
     - 4
     - 1.0

The four sign-off runs carry 48,130 s of the 55,362 s of CPU time. Two at a time at 7
threads, the first pair ran from 139 s and 484 s, the second from 1,993 s and 2,333 s,
and the last ended at 4,171 s. The project checks and views, listed after the sign-off
runs, waited for threads until the third run ended (3,661 s), and the views and their
checks took the last 16 minutes after the fourth. On this machine each layout takes 1 to
2 minutes. Listing a level's checks and views ahead of the next level's sign-off run
would start them earlier; that was not tried. The CPU time over 15 threads gives a floor
of 62 minutes.
