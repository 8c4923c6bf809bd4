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

Not done yet: a sign-off run with the release bars, the hand-off views and their check
against flat timing, ``runs/release_1_3.sha256``, the level's place in ``make signoff``,
and release 1.3.
