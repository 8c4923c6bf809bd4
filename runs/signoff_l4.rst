===============================
Sign-off of the four-lane block
===============================

Three whole runs of ``signoff run signoff/mipgen.toml`` were made on routed layouts of
the four-lane block, in func and shift at SS, TT and FF. The last one passed. Each
layout was built by ``make flow-finish`` from the commit named, with the layout flow
reading the functional constraints with scan_en left free (``mipgen_flow.sdc``) and
the clock tree bounded to 25 ps of skew.

.. list-table::
   :header-rows: 1

   * - run
     - commit (RTL)
     - verdict
     - what failed, and the fix
   * - signoff-1
     - 772b653 with the scan_mode line of c1b93c4 (2d6dd88)
     - FAIL
     - structure: each of the 17 scan_out ports was also driven by a tie cell. The
       stitch script kept the tie because it counted its supply pins as loads, and
       the tie's net kept the port's name. Fixed in c1b93c4. bench, coverage,
       mutants and gatesim: a testbench step, then not yet committed, found a tile taken
       up to 0.55 ns before the commit write completed using the new set. The core
       confirmed on the sixth clk_core edge after req rose, as early as 4.45 ns
       against the write's 5 ns. Fixed in bc08701 (confirm after four cycles).
   * - signoff-2
     - a4b6167 (bc08701)
     - FAIL
     - Every check passed. Only the rows of ``signoff/pending`` failed, because
       nothing failed under them. The four-state reset check of the same layout then
       found mip_tlast unknown after reset, fixed in 47c4634.
   * - signoff-3
     - 796f015 (47c4634)
     - PASS
     - none; 28 checks passed, 5 had nothing to judge

The last lines of signoff-3::

  PASS  slack        42 of 42 items passed, 347 s
  PASS  lvs          7 of 7 items passed, 400 s
  PASS  clocks       16 of 16 items passed, 826 s
  PASS  gatesim      20 of 20 items passed, 971 s
  PASS  drc          3 of 3 items passed, 1142 s
  PASS  ir           2 of 2 items passed, 1149 s
  PASS  mutants      2 of 2 items passed, 1247 s
  figures: bench_tile_cycles=256 bench_lanes=4 synth_cells=55214 die_area_um2=31813
    core_area_um2=31026 cell_area_um2=10082 wire_length_um=4.2137e+05 power_mw=68.354
    period_ns=0.889 setup_slack_ns=0.025927 hold_slack_ns=0.007217 ...
  SIGNOFF PASS mipgen: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

Timing
======

Worst slack of signoff-3 in ps, extracted, 5% OCV, 27 ps setup and 8 ps hold
uncertainty on clk_core. TNS is 0 in every mode and corner. The shift mode runs both
clocks at 10 ns.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +25.9
     - +16.0
   * - func
     - TT
     - +197.9
     - +11.3
   * - func
     - FF
     - +245.8
     - +7.2
   * - shift
     - SS
     - +4,330
     - +16.0
   * - shift
     - TT
     - +4,486
     - +11.3
   * - shift
     - FF
     - +4,573
     - +7.2

The worst setup path at SS runs inside a level-1 encode lane (middle_2 to out_texel),
and the worst hold paths at FF are shift paths between scan flops. Hold at FF was
+6.9 ps in signoff-1, with the repair margin of 10 ps.

Other results
=============

.. list-table::
   :header-rows: 1

   * - item
     - signoff-3
   * - DRC
     - no marker in a judged rule; 35,074 markers in 11 rules that stock blocks also
       break, which the command does not judge. The deck ran on 69 of the die's 345
       windows, which the command draws. Three more draws on the same layout
       (``--only drc --seed 2``, 3 and 4) also passed.
   * - LVS
     - 0 shorts, 0 of 64,665 nets open, 717 port labels. ASAP7 has no LVS deck, so
       the GDS's metal and vias were traced to the cells' pins, with the SRAMs as
       their LEF pins, and no device was extracted.
   * - static IR drop
     - VDD 0.51% (3.58 mV), VSS 0.57% (4.01 mV), against 2%, each rail fed over its
       M9 pin shapes
   * - power, +test=workload at TT
     - 68.35 mW; the SRAMs' part comes from their Liberty and the budget of 3 and 4 mW
   * - clock port skew, clk_core
     - within 9.5 ps of the mean at every corner, against 44.45 ps
   * - coverage
     - lines 100% (1,336), branches 99.76% (841 of 843)
   * - mutants
     - 28 of 30 (93.3%), control 18 of 20 (90%)
   * - placed standard cells
     - 62,232 without fill, tap and decap cells; SLVT 1.84%

The two branches not covered (crosstile lines 177 and 191) act when both tile records
wait for a cascade at once, which the admission rule does not let happen. The four
surviving mutants of the draw are listed in the README.

Project checks
==============

``make checks`` on the layout of signoff-3, with its SS parasitics: 6 passed,
0 failed. All 17 scan chains shift without a wrong bit (16 of 926 flops on clk_core,
226 on pclk). No control output is unknown in 668 samples after reset. Utilization is
53.93% by the plan's definition. clk_core has 14,818 registers with 195.9 to 261.0 ps
of insertion and 30.1 ps of skew, its 872 port registers lie within 14.1 ps of the
mean, and the SRAM clock pins come 45.6 ps early on average. pclk has 4.7 ps of skew.
SLVT is 1.84% of the standard cells. The M7 check found no fault in 119,952 shapes.
The running sums have +132.6 ps (level 4) and +104.2 ps (level 5) as single-cycle
paths at SS. ``make checks-selftest`` passed, 9 of 9. Each check failed on its faulty
input.
