Sign-off on the 1.6:1 outline
=============================

Runs signoff-4 and signoff-5: the whole sign-off command on the layout of commit
5569f35, the RTL of the freeze (47c4634), after the die was made 1.6:1 with its
margins. Both runs read the same layout, built by ``make flow-finish`` at 8 threads in
1 min 55 s from the floorplan on. The RTL, the constraints and every flow setting other
than the outline's derivation are those of signoff-3 (``runs/signoff_l4.rst``).

The outline
-----------

The floorplan script derived the die, margins included, at 1.6:1 from the scan netlist
(``2_1_floorplan.log``)::

   [INFO FLW-0902] scan netlist cells 9406.8 um2, macros 7325.6 um2, core 223.344 x 138.780 um
                   (4136 sites by 514 rows), utilization 53.98%
   [INFO FLW-0904] die 225.504 x 140.940 um, 31782.5 um2, aspect 1.6000
   [INFO FLW-0903] 1175 M7 tracks reserved

.. list-table::
   :header-rows: 1

   * - Outline
     - signoff-3
     - signoff-5
   * - die
     - 224.856 x 141.480 um, 1.589:1
     - 225.504 x 140.940 um, 1.6000:1
   * - die area (goal at most 31,813 um2)
     - 31,812.6 um2
     - 31,782.5 um2
   * - core
     - 222.696 x 139.320 um, 31,026.0 um2
     - 223.344 x 138.780 um, 30,995.7 um2
   * - utilization, plan's definition
     - 53.93%
     - 53.98%

Pins, macro rows, channels, the M7 reservation and the power grid were re-derived by
their scripts from the new outline. ``make flow-check-floorplan`` passed 84 of 84
checks on the placed layout, among them the die's aspect, the margin and the 17
chains.

Placement, before the tree (ideal clocks, flow constraints, SS): WNS -12.6 ps, TNS
-1,926.8 ps, final placement overflow 0.098; the tree hook's repair then closed setup,
and the flow's last report at SS read +37.3 ps on clk_core.

signoff-4: every check passed but the record
--------------------------------------------

``signoff run signoff/mipgen.toml -j 8 --release`` (22 min 50 s)::

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.049935, recorded as 0.025927 (within 0.0178)
   SIGNOFF FAIL mipgen (not signed off): 28 passed; failed: record; not applicable: frozen,
   antenna, rebuilt, levels, faults

Diagnosis: the only miss is the record's comparison with the figures of signoff-3. The
new outline moved setup at SS by +24.0 ps, beyond the 2% of the period (17.8 ps) that
the record allows; every other recorded figure moved within 2%. Nothing in the layout
is at fault, so the fix is a new record of the new layout's figures.

signoff-5: the record
---------------------

``signoff run signoff/mipgen.toml -j 8 --record`` on the same layout::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mipgen: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

.. list-table:: Timing, ps, extracted, 5% OCV; TNS 0 in every row
   :header-rows: 1

   * - mode, corner
     - setup signoff-3
     - setup signoff-5
     - hold signoff-3
     - hold signoff-5
   * - func SS
     - +25.9
     - +49.9
     - +16.0
     - +23.5
   * - func TT
     - +197.9
     - +189.7
     - +11.3
     - +14.0
   * - func FF
     - +245.8
     - +239.8
     - +7.2
     - +7.6
   * - shift SS
     - +4,330
     - +4,338.8
     - +16.0
     - +23.5
   * - shift TT
     - +4,486
     - +4,493.3
     - +11.3
     - +14.0
   * - shift FF
     - +4,573
     - +4,578.0
     - +7.2
     - +7.6

Worst setup at SS is u_encode.g_level2[0].u_lane.middle_2[14] to out_texel[16], in the
level-2 encode lane; worst hold at FF is u_drain.g_fifo[2].entry_q[51] to
g_fifo[1].entry_q[44] on SI, a scan shift path, in both modes. Setup at SS gained 24 ps
and hold at FF 0.4 ps over signoff-3. TT and FF setup fell by 6 to 8 ps, on paths
far from critical.

The running-sum loops (``make checks``, sign-off's SS SPEF) lost margin:

.. list-table::
   :header-rows: 1

   * - loop
     - signoff-3
     - signoff-5
   * - level 4, worst of 192 registers
     - +132.6 ps
     - +78.8 ps (u_reduce.l4_sum_q[23])
   * - level 5, worst of 104 registers
     - +104.2 ps
     - +92.2 ps (u_reduce.l5_sum_q[25])

The worst level-4 loop runs from l4_sum_q[0] through the accumulator's carry chain
(731.7 ps of data path) to l4_sum_q[23]. The two registers sit on different leaves of
the clock tree: the launch clock arrives at 278.5 ps and the capture clock at
230.8 ps, so 47.7 ps of skew work against the loop. The data path itself is as in
signoff-3; the tree's grouping of the reduce registers changed with the placement on
the new outline. Both loops still meet a single cycle with no exception, which is the
requirement; no fix was made, since one would need skew steering in the tree for a
loop that is not failing.

.. list-table:: Other figures, signoff-5
   :header-rows: 1

   * - check
     - result
   * - drc
     - 0 markers in judged rules, 258 rules on 69 of 345 windows; 34,534 markers in 12
       rules that stock blocks also break, not judged
   * - lvs
     - 0 shorts, 0 of 65,232 nets open, 0 of 717 ports without label; no device
       extraction (the kit has no deck)
   * - ir
     - VDD 0.573% (4.01 mV), VSS 0.560% (3.92 mV), limit 2%, fed over the M9 pins
   * - power
     - 68.68 mW on +test=workload at TT (signoff-3: 68.35 mW)
   * - clocks
     - clk_core port skew 8.5 ps (limit 44.45), clock slew 28.5 ps (limit 60)
   * - electrical
     - 0 slew and 0 capacitance misses in both modes at every corner
   * - routing
     - 0 violations, 0 opens, 0 shorts, 415,907 um of wire
   * - size
     - 55,138 cells synthesized, buffers and ties aside; 62,799 placed
   * - goals
     - tile_cycles x lanes 1,024 (at most 1,024); die area 31,783 um2 (at most 31,813)

Project checks on the same layout
---------------------------------

``make checks``: 6 passed, 0 failed. Scan shift through all 17 chains (16 of 926
flops, one of 226); four-state reset of the control outputs; utilization 53.98%, die
225.504 x 140.940 um at 1.6000:1, clk_core port registers within 8.8 ps of the mean
(limit 30 ps); SLVT 1.98% of 62,799 standard cells (1,243 SLVT); M7 0 faults in
117,251 shapes over 1,175 reserved tracks; running sums as above.
``make checks-selftest``: 10 of 10 faults fail their check, the earlier 1.589:1 die
among them.

Hand-off reports
----------------

From ``make views`` on the same layout; the running-sum report reads the views' own
SS extraction, which puts level 4 at +74.2 ps and level 5 at +87.0 ps, a few ps under
the figures with sign-off's SPEF above. Excerpt of ``mipgen_running_sums.rpt``::

   loop u_reduce.l4_sum_q[23]$_DFF_P_                        74.2 ps
   loop u_reduce.l4_sum_q[167]$_DFF_P_                       99.1 ps
   loop u_reduce.l4_sum_q[22]$_DFF_P_                       106.4 ps
   ...
   level-4 running sums      192 registers, worst slack 74.2 ps at u_reduce.l4_sum_q[23]$_DFF_P_
   loop u_reduce.l5_sum_q[25]$_DFF_P_                        87.0 ps
   ...
   level-5 running sum       104 registers, worst slack 87.0 ps at u_reduce.l5_sum_q[25]$_DFF_P_
   exception: set_case_analysis 0 [get_ports scan_mode]
   exception: set_max_delay -ignore_clock_latency 889 -from [get_clocks pclk] -to [get_clocks clk_core]
   ...
   report_loops: no exception names a running sum, and every loop register has a timed path
   report_loops: every running-sum loop meets setup as a single-cycle path

Excerpt of ``mipgen_m7.rpt``::

   layout: .../6_final.def, die x 0.000 to 225.504 um
   reserved tracks: 1175, at x = 0.000 + 0.016 + 0.192 m um (every third M7 track)
   rule: each M7 shape a 0.032 um wide rectangle centred on a free M7 track, none within
   0.048 um of a reserved track's centre line
   PASSED: 117251 M7 shapes, 0 faults

``make views-check``::

   check_views: func, 1188 slacks at SS compared, largest difference -0.6 ps setup, -0.4 ps hold (limit 5)
   check_views: func pass
   check_views: shift, 68 slacks at SS compared, largest difference -0.5 ps setup, -0.5 ps hold (limit 5)
   check_views: shift pass
