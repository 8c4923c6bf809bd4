mipgen_l8 closure
=================

mipgen_l8 is release 1.1's function with LANES = 8 at 889 ps, in its own outline
(*RIME-MIPGEN specification*, section Eight-lane level). Its RTL is the released RTL with
ECO 1's patches and ``l8/rtl.patch``, which sets the default of LANES to 8, and it needed
no timing patch: the first synthesis at the real period and the first layout met every
target that the sign-off command measures.

Testbench
---------

Run l8-bench-1: ``signoff run signoff/mipgen_l8.toml --only lock,design,bench -j 4`` on
the level's sources with ``l8/tb.patch``. The 12 runs passed in 28.1 s of simulation.
FIGURE tile_cycles 128, FIGURE lanes 8, FIGURE tile_latency 78 on the workload and at
most 83 in full_surface and gamma_surface, where the tile that completes level 11 is
followed by three tiles at full rate. The bound is 128 cycles (*RIME-MIPGEN interface*,
section Lane count).

``make l8-bench-long-tail`` applies ``tests/cases/l8_long_tail.patch``, 47 register stages
on the shared-lane texels and end markers ahead of stage_write, and requires the bench to
fail. It fails with::

   BENCH FAIL cycle 524469: tile 4095 (target 6 x 63 y 63) sent its last beat 130 cycles after its last input beat, bound 128
   BENCH FAIL cycle 524470: tile_tready low before beat 2 of target 6 x 1 y 0 with mip_tready high

The workload run alone passes on that copy, as the review's finding D1 said it would, since
the workload never completes level 11.

Run l8-function-1 (bench, coverage and mutants, ``-j 4``): 99.85% of lines (1302 of 1304)
and 99.64% of branches (824 of 827), mutants 27 of 30 caught overall and 18 of 20 in
control logic. The uncovered points are two tiles pending in crosstile at once and three
staging writes in one cycle; the survivors are 18, 20 and 30 (released logic, as in
mipgen) and 94 and 107, the crosstile and stage_write cases that the uncovered points
name. No directed test for them was added.

Synthesis and outline
---------------------

Synthesis at 889 ps gave 69,569 cells, 15,666 of them registers, against the plan's
estimate of 70,700; it estimated the period missed by 12 ps on the core reset's delay
flop to mip_tvalid, which the layout then met (below). flow/floorplan.tcl sized the
outline from the scan netlist: cells 10,978.3 um2 and SRAMs 7,325.6 um2 over a core of
233.712 x 145.260 um, 53.92%, in a die of 235.872 x 147.420 um (34,772.3 um2, 1.6000:1).
That outline was fixed at the level's RTL freeze (commit 57b5788) and is now taken as
given.

Layouts
-------

Run l8-route-1: the first layout to GDS at 4 threads, 3 min 25 s. Placement estimated
+54.7 ps at ideal clocks. ``signoff run --only slack,electrical,clocks -j 4`` passed
with +40.6 ps of setup and +12.7 ps of hold. Run l8-signoff-1: the same settings at the
level's pinned 8 threads on the fixed outline, 6 min 26 s to GDS, gave the same setup and
hold figures to the last digit. Global routing ended with 15 tracks of overflow on 15
edges, which detailed routing cleared. The flow's own final report counts 234 setup
misses, all on scan_en into the SE pins of pclk flops, which the flow's constraints leave
free so that shift paths get hold repair. Both sign-off modes hold scan_en constant.

Run l8-signoff-1, ``signoff run signoff/mipgen_l8.toml -j 4``: 28 checks passed, and the
record check failed because ``runs/signoff.csv`` had no row for the level yet::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for mipgen_l8: run once with --record, and commit it
   SIGNOFF FAIL mipgen_l8 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: mipgen_l8 at sign-off, ps; 5% OCV, extracted, TNS 0
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +40.6 (u_unpack.lin_q[378] to u_lane_sum.pair_q[202])
     - +33.4
   * - func TT
     - +148.0
     - +21.0
   * - func FF
     - +206.4
     - +12.7 (scan_in[13] to u_mip_out.out_q[18])
   * - shift SS / TT / FF
     - +4,305.7 / +4,470.7 / +4,562.8
     - +33.4 / +21.0 / +12.7

The worst functional path at SS is lane_sum's pair sum, the class that the L = 8 trial
placement had found 38 ps short. The core reset's path to mip_tvalid has +102.1 ps of
output setup at SS.

Mean clk_core arrival at the registers, sign-off clocks: 255.7 / 190.9 / 154.4 ps at SS
/ TT / FF; pclk 94.3 / 68.7 / 54.2 ps. Clock skew 22.8 ps, port-register skew 10.4 ps
(limit 44.45 ps), clock slew 29.6 ps. The eight SRAM clock pins lead the register mean by
49.4 ps on average (``make l8-checks``).

Power on +test=workload at TT: 80.74 mW (release 1.1: 68.68 mW), of which 51.37 mW are the
SRAMs' budget, 1.14 mW leakage and 5.73 mW the clock. Static drop VDD 0.50% and VSS 0.63%
(limit 2%), with ideal supplies on the M9 pins. The mesh of mipgen, M8 straps at a
10.8 um pitch and M9 at 5.4 um, was kept, since that drop leaves three quarters of the
limit. DRC: 0 judged markers on 72 of the die's 360 windows; 32,632 markers in the 12
rules that stock blocks break too.

Run l8-signoff-2, ``signoff run signoff/mipgen_l8.toml -j 14 --record`` on the same
layout, alone on the machine, 32 min 24 s: every figure equal to l8-signoff-1's, and the
level's row written to ``runs/signoff.csv``::

   PASS  mutants      2 of 2 items passed, 1842 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mipgen_l8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Project checks
--------------

``make l8-checks`` on the final layout with the sign-off parasitics at SS: 7 passed after
the clock-tree check took the level's die ceiling. Its first run failed::

   FAIL die 235.872 x 147.420 um, aspect 1.6000, 34772.3 um2; 1.6:1 within one site (0.054 um) and at most 31,813 um2

because that check held every level to release 1.0's outline goal. It now reads the
ceiling from ``CHECK_DIE_AREA_MAX`` (36,400 um2 for mipgen_l8, the locked goal), and the
checks' self-test shows the ceiling failing at 30,000 um2. Then::

   ok   die 235.872 x 147.420 um, aspect 1.6000, 34772.3 um2; 1.6:1 within one site (0.054 um) and at most 36400 um2
   ok   clk_core port registers: 872, farthest -11.3 ps from the mean (u_tile_in.skid_q[85]$_DFF_P_/CLK), limit 30 ps
   level-4 running sums      192 registers, worst slack 87.1 ps at u_reduce.l4_sum_q[95]$_DFF_P_
   level-5 running sum       104 registers, worst slack 123.5 ps at u_reduce.l5_sum_q[77]$_DFF_P_
   PASSED: SLVT share 1.81%, limit 35%
   scan shift: PASSED, 17 chains
   reset outputs: PASSED
   PASSED: 127976 M7 shapes, 0 faults
   PASSED: 0 of 84 checks failed

79,001 standard cells are placed (77,568 LVT, 1,433 SLVT), utilization as built 56.53%.
The clock-tree check measures the mean arrival late with derates, 276.0 ps; sign-off's
255.7 ps is the figure for the integration notes.

Release bars, checksums and views
---------------------------------

The machine was replaced between these runs and the ones above. ``make l8-src l8-synth
l8-finish`` at 8 threads in an empty build folder on the new machine (commit 1dfe9af)
took 1 min 45 s to GDS (synthesis 11 s); ``runs/release_1_3.sha256`` holds the checksums of its
synthesized netlist, final netlist and final DEF (``scripts/release_checksums.sh 1.3``),
and ``make check-release-1.3`` compares a rebuild with them.

Run l8-signoff-3, ``signoff run signoff/mipgen_l8.toml --release -j 10`` on that layout,
21 min 42 s beside the views at 4 threads: every figure equal to l8-signoff-2's, the release bars held (no pending row, the
recorded figures within their tolerance of ``runs/signoff.csv``)::

   PASS  record       21 of 21 items passed, 0 s
   figures: bench_tile_cycles=128 bench_lanes=8 bench_tile_latency=78 synth_cells=69561
   die_area_um2=34772 core_area_um2=33949 cell_area_um2=11865 wire_length_um=4.7965e+05
   power_mw=80.737 period_ns=0.889 setup_slack_ns=0.040553 hold_slack_ns=0.012704
   timed_endpoints=65366 exceptions=20 excepted_endpoints=1620 max_delays_ns=15.889
   tile_cycles_x_lanes=1024 tile_cycles=128 lanes=8
   SIGNOFF PASS mipgen_l8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run l8-views-1, ``make l8-views`` (GDS, LEF, netlist, SPEF and Liberty of both modes at SS,
TT and FF, one session each, SDC of both modes, the running-sum and M7 reports, the
patched RTL with its file list) and ``make l8-views-check`` at SS, failed at SS on one
port::

   check_views: FAIL tile_tuser[15] max slack 473.6 in the model, 480.3 flat
   check_views: func, 1188 slacks at SS compared, largest difference -6.8 ps setup, -0.6 ps hold (limit 5)

The path runs from tile_tuser[15] through an input buffer and two inverters of repair to
an AO32 whose inputs A2 and A3 hang on the same net, then to u_tile_in.head_q[271]. The
layout tool's timer, which writes the model, times two inputs of a gate that carry one
signal as switching together and added 9.8 ps to that AO32's rising arc (its report_dcalc:
"Inputs that switch together: delay 9.81"); sta, which gives the flat reference, and the
sign-off command, which times in OpenROAD (``timing/func/SS/sta.log.cmd`` of its output),
time them one by one: neither timer has that model. The rising path thus read 10.1 ps
slower in the model's session (slack 473.6 against 483.8 flat). The models of releases 1.0
to 1.2 stayed within 0.6 ps of flat timing with the default. The level's models are
therefore written with that setting turned off, so that they follow the timer that signs
the top off: ``tools/views_model_l8.tcl`` sets it and then runs the flow's
``flow/views_model.tcl`` unchanged (``VIEWS_MODEL_TCL`` in ``make l8-views``). The views of
1.0 to 1.2 are written with the default, as released.

Run l8-views-2, the same views with that setting, and ``make l8-views-check`` at SS, TT and
FF in turn, each against flat timing of the netlist and SPEF at its corner in sta:

.. list-table::
   :header-rows: 1

   * - corner
     - func, 1,188 slacks: setup, hold
     - shift, 68 slacks: setup, hold
   * - SS
     - -0.6, -0.6 ps
     - -0.5, -0.5 ps
   * - TT
     - -0.6, -0.3 ps
     - -0.4, -0.3 ps
   * - FF
     - -0.4, -0.2 ps
     - -0.3, -0.2 ps

Limit 5 ps, and clock-to-output falls from SS to FF in all six models. The running-sum
report of the views, with the views' own extraction at SS, gives level 4 +83.8 ps at
u_reduce.l4_sum_q[95] (the sign-off SPEF gives +87.1 ps); the M7 report 1,229 reserved
tracks, 127,976 M7 shapes, 0 faults. Clock insertion in the functional models (first slew
index, rise and fall): clk_core 180.2 / 183.4 ps early to 253.1 / 266.4 ps late at SS,
135.5 / 138.8 to 194.3 / 201.8 at TT, 109.9 / 113.0 to 161.6 / 168.2 at FF; pclk 65.3 /
71.2 to 82.2 / 84.6 at SS, 49.6 / 51.9 to 61.9 / 62.9 at TT, 40.7 / 41.6 to 50.6 / 51.1 at
FF.

Release 1.3, with the level in ``make signoff`` and ``make release``, is recorded in
``runs/release_1_3.rst``.
