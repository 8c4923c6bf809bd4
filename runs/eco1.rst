ECO 1 layouts
=============

The ECO stages (``make eco-finish``) start from the routed 1.0 database of the layout
of commit 5569f35, rebuilt bit for bit (``make check-release-1.0``), and from the
patched RTL synthesized with the release's script: 55,238 cells, 24 registers more
than 1.0. Each stage takes seconds at 8 threads; the whole ECO, final report and GDS
merge included, took 40 s.

eco-1
-----

The first ECO layout, judged by ``signoff run signoff/mipgen_eco1.toml`` without the
bench, coverage, mutant and power checks (the testbench patch was still being written).

Edit and repair, from the stage logs::

   eco_cones: 24 new registers, 5 changed registers, 176 cone cells, 200 nets, 121 boundary signals
   [INFO FLW-1006] 7 cells swept with the old next states
   [INFO FLW-1008] 176 cone cells and 24 registers added, 5 registers changed, 338 nets touched
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-1021] 340 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The two hold buffers sit on the D inputs of two target_gamma_q flops, whose new cone
is short. Every new flop landed on its sibling's clock leaf, at most 7.6 um across and
3.0 um along the rows from its sibling (target_gamma_q[4]).

Frozen check against the 1.0 DEF::

   PASS  frozen       9 of 9 items passed
           note: placement: frozen.except allows 7 changes
           note: clock_tree: frozen.except allows 24 changes
   figures: cells_added=202 cells_removed=7 cells_resized=0 cells_moved=0 nets_rerouted=371

Ports, pins, pin order, outline and the M8 and M9 layers show no change. The seven
removed cells (five gates and two hold buffers of the old cones) and the 24 new clock
sinks are the exceptions that the configuration lists.

Twenty checks passed, DRC among them (0 judged markers in the sign-off draw), and so
did equiv and rtl, which prove the ECO netlist equal to the patched synthesis and to
the patched RTL. Two failed::

   FAIL  parasitics   fail SS: 78 of 65107 loaded nets have no or partial parasitics
   ERROR ir           error run: the parasitics do not fit the layout (instance
                      u_cfg_core.active_gamma_q\[3\]$_DFF_P_:SI not found)

Cause: the edit stage named the new flops with plain brackets
(``active_gamma_q[3]$_DFF_P_``), while the layout holds every released register with
its bit brackets escaped, as the netlist reader gave them. The SPEF writer escapes
the brackets, so its names missed the DEF's for the 78 nets on a new flop's pin. Fix:
the edit stage names new registers the way the released ones are named (commit
c8858c9).

eco-2
-----

The same ECO with the naming fixed. ``signoff run ... --only
parasitics,ir,slack,frozen``: all four passed, with the same frozen figures as eco-1,
static drop 0.573% (as 1.0). Against release 1.0 (ps, extracted, 5% OCV; eco-1 read
1 to 2 ps less at TT and FF, on its incomplete parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - eco-2
   * - func setup SS
     - +49.9
     - +50.1
   * - func setup TT
     - +189.7
     - +183.9
   * - func setup FF
     - +239.8
     - +234.2
   * - func hold SS, TT, FF
     - +23.5, +14.0, +7.6
     - +23.5, +14.0, +7.6
   * - shift setup SS
     - +4,338.8
     - +4,308.3
   * - shift hold FF
     - +7.6
     - +7.6

Setup at SS, which sets the clock, and hold at every corner are kept. Two figures
moved, on paths far from their limits. At TT and FF the worst functional path is the
core reset's delay flop to mip_tvalid, and the flop's output now also feeds the copied
cone of cur_format_q[0], which adds 1.7 fF and 6 ps there. In shift mode the worst path
runs from apb_paddr[4] through its port buffer to auto_q, and the copied read-data cone
of rdata_q[1] adds loads on that buffer's output (fanout 17), 30 ps in all. Neither is
worth a repair that would touch released cells.

signoff-eco-1
-------------

The whole sign-off of the ECO level on the eco-2 layout, with the patched testbench
(``signoff run signoff/mipgen_eco1.toml -j 8``, 24 min)::

   PASS  frozen       9 of 9 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   ERROR record       error run: runs/signoff.csv has no row for mipgen_eco1: run once with --record, and commit it
   figures: bench_tile_cycles=256 bench_lanes=4 synth_cells=55230 die_area_um2=31783 core_area_um2=30996
   cell_area_um2=10181 wire_length_um=4.1732e+05 power_mw=68.684 period_ns=0.889
   setup_slack_ns=0.050107 hold_slack_ns=0.007588 ...
   SIGNOFF FAIL mipgen_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Coverage is 100% of lines and 99.76% of branches, with the two branches that 1.0
misses too. Mutants: 96.7% in all and 90% in control logic, the survivors being
numbers 18, 95 and 109 of the 1.0 list, all in released logic. The gate-level runs of
the bench on the ECO netlist passed, the APB reset during a commit that carries GAMMA
among them. Static drop 0.573%, power 68.68 mW at TT (1.0: 68.68), 0 judged DRC
markers in the sign-off draw.

The only miss was the record, which had no row for the new level. The run that
followed, with ``--record``, wrote the ECO level's figures into ``runs/signoff.csv``
beside those of mipgen.

``make eco-checks`` on the same layout, with this run's SS parasitics: 6 passed.
Scan shift passed through all 17 chains of the ECO netlist, chain 8 with 942 flops and
chain 16 (pclk) with 234. No control output is unknown after reset. Utilization by the
plan's definition is 53.99% (54% planned), clk_core port registers lie within 8.8 ps
of the mean arrival (limit 30), SLVT is 1.99% of 62,994 standard cells, 117,257 M7
shapes have 0 faults, and the running sums keep 78.8 ps (level 4) and 92.2 ps
(level 5), as in 1.0.

signoff-eco-2
-------------

The same layout and sources, ``signoff run signoff/mipgen_eco1.toml -j 8 --record``::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mipgen_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure equals signoff-eco-1's. ``runs/signoff.csv`` now holds the ECO level's
16 figures beside mipgen's.
