ECO 2 trial on stepping B0
==========================

ECO 2 makes format code 3, reserved until now and a format error, into RGBX8
UNORM. Its tiles are filtered exactly as RGBA8 UNORM (code 0), with the fourth
byte as alpha, and ERROR.FORMAT is never set. The metal revision goes from 0x00
to 0x01. This trial makes the change in metal only, with spare cells, on a copy
of B0's routed layout. It is recorded here and not released.

The trial runs from make (``tools/b0_eco2.mk``). ``make b0-eco2`` edits a copy
of B0's final DEF, routes the changed nets in a scratch session, splices their
wiring into B0's DEF and streams the GDS. It also runs the rule check and the
scan-chain comparison described below. ``make b0-eco2-frozen``, ``b0-eco2-slack``
and ``b0-eco2-b0-slack`` run sign-off on the result and on B0, each in its own
folder, and ``make b0-eco2-paths`` times the changed paths. ``make
b0-eco2-selftest`` shows each of the trial's own checks failing on a faulty copy.
The edit, scratch route and splice took 22 s at 4 threads.

The figures below are from B0's final DEF as released in 1.4 (SHA-256 319e8202,
runs/release_1_4.sha256), run b0-eco2-final. B0's flow wrote four layouts during
the work, and the trial reran from make on each. The two faults below were found
on the earlier ones.

Realisation
-----------

In tile_in, head_format is head_q[272:271]. The scan flops have only QN, so the
two nets carry the complement of each bit. The patch remaps the two bits for
every functional load, h1' = h1 & ~h0 and h0' = h0 & ~h1. Code 3 then reaches
the logic as code 0, so the old format-error logic reads 0, and codes 0 to 2
pass unchanged, so gamma_unorm keeps its meaning. With n = ~h on the QN nets,
~h1' = NAND2(INV(n1), n0) and ~h0' = NAND2(INV(n0), n1). The scan load of each
QN net (the next flop's SI) stays on the old net. The equivalence proof against
the synthesized patched RTL below is what confirms the realisation.

The edit picks, for each gate, the free spare of its kind nearest to the placed
cells that the gate joins. All four came from the grid cluster at row 3, column
6. The cluster placed beside tile_in's header logic (spare_tile_in_head) stands
near the west edge at x = 3 to 10 um, about 130 um from the two head_format
registers, and was not used. The distances are Manhattan, from cell centre to
cell centre (``eco2_spares.txt``).

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - place (um)
     - function
     - joins, distance (um)
   * - spare_3_6_inv_x2
     - INVx2
     - 137.268, 74.250
     - h1
     - head_q[272] 6.78
   * - spare_3_6_inv_x4
     - INVx4
     - 137.484, 74.250
     - h0
     - head_q[271] 6.99
   * - spare_3_6_nand2_x1
     - NAND2x1
     - 138.456, 74.250
     - ~h1'
     - head_q[271] 6.02, hold4054 5.21
   * - spare_3_6_nand2_x2
     - NAND2x2
     - 137.430, 74.520
     - ~h0'
     - head_q[272] 6.83, _079364_ 7.59
   * - metal_revision_0_opposite
     - TIEHIx1
     - 138.942, 15.930
     - revision bit 0
     - beside its TIELO

The functional load of h1 is hold4054.A, a hold buffer in front of the logic,
and that of h0 is _079364_.A, an inverter. The TIELO of revision bit 0 and the
old drivers stay in place with their outputs open. The layout keeps B0's cells,
fill included, in B0's places.

Nets
----

Eight nets changed, and all eight were routed anew on M2 to M4, with pin access
on M1. The router left 0 violations, with 84 vias.

.. list-table::
   :header-rows: 1

   * - net
     - change
   * - _002836_ (QN of head_q[272])
     - loses hold4054.A, gains the two spare inputs
   * - _002835_ (QN of head_q[271])
     - loses _079364_.A, gains the two spare inputs
   * - eco2_head_format_1, eco2_head_format_0
     - new, inverter outputs to the NAND2 inputs
   * - eco2_admit_bit_1_n, eco2_admit_bit_0_n
     - new, NAND2 outputs to hold4054.A and _079364_.A
   * - spare_3_6_lo
     - the cluster's tie net, loses the six spare inputs
   * - _025701_ (revision bit 0)
     - driven by metal_revision_0_opposite in place of its TIELO

The scratch session reads B0's DEF with the edit applied, turns every other net
into special wiring shape by shape, routes the eight nets on M2 to M4 and writes
a DEF. The splice copies B0's DEF byte for byte and replaces only the eight nets'
statements. It refuses a scratch DEF whose cells, pins or vias differ from B0's,
in which a net outside the list has other connections, or in which a listed net
uses a layer above M4.

Two faults found on the way
---------------------------

On B0's first layout, the first full run failed the frozen check::

   FAIL  frozen       12 of 16 items passed
           fail layer/V4: 1 changes: _002835_ (VIA45 gone from 130.956 79.788)
           fail layer/M5: 1 changes: _002835_ (VIA45 gone from 130.956 79.788)
           fail layer/V5: 1 changes: _002835_ (VIA56 gone from 130.956 79.184)
           fail layer/M6: 1 changes: _002835_ (VIA56 gone from 130.956 79.184)

There, the QN net of head_q[271] reached its scan load over an M5 and M6 hop,
and routing the net anew on M2 to M4 removed that hop. A net whose released
wiring reaches above the ECO's top layer is now extended instead of rerouted. It
keeps its wiring, less the branches to the pins it lost, and the router adds
branches to the pins it gained. Those start from a pin placed where the old
branch was cut, so that they also cover the stub left there. On the final layout
none of the eight nets reaches above M4, so this path was not used. The
self-test exercises it by running the trial with M3 as the top layer, which
extends two nets, and the result passes the rule check as B0 does.

On B0's second layout, the QN net of head_q[271] fed the scan chain through two
hold buffers, and the edit moved the first of them with the functional loads.
Equivalence cannot see this, since it holds scan_en at 0. A load now counts as
scan when it is an SI pin, or a buffer whose fanout is all scan. The trial also
compares the patched netlist's chains with B0's.

Sign-off
--------

``signoff run b0/eco2/mipgen_l8_b0_eco2.toml --only equiv,frozen -j 4 --out
build/b0/eco2/signoff-frozen`` (``make b0-eco2-frozen``, 2 min 58 s)::

   PASS  equiv        6 of 6 items passed, 114 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
   PASS  frozen       16 of 16 items passed, 172 s
   SIGNOFF PARTIAL mipgen_l8_b0_eco2 (not signed off): 2 passed

Equivalence proved 15,666 of 15,666 registers, 352 of 352 outputs and 980 of 980
macro inputs equal to the synthesized patched RTL. The frozen check, against
B0's final DEF, found no change in ports, pins, pin order, outline, clock tree
or base layers, nor on V4 and M5 to M9.

.. list-table::
   :header-rows: 1

   * - figure
     - trial
     - goal
   * - cells_added
     - 1
     - 0
   * - cells_removed
     - 1
     - 0
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - nets_rerouted
     - 8
     - 8 at most

The frozen check counts one cell added and one removed, while base_layers shows
the same cells in the same places. In the netlists that the check writes, the
TIEHI of bit 0 had no connection in B0 and its TIELO has none after the patch.
The count seems to leave out a cell with no connection, which makes the swap of
the two ties read as one cell added and one removed. The goals check was not
run, since the limits file's goals need the bench's figures. By these figures,
the cells_added and cells_removed goals would fail.

Timing
------

Setup and hold come from sign-off, with parasitics extracted from each DEF: the
trial's ``signoff run ... --only parasitics,slack -j 4`` (``make b0-eco2-slack``,
build/b0/eco2/signoff-slack, 7 min 25 s) and B0's own run b0-signoff-layout-3 on
the same base. Both passed. Worst slack in ps, functional mode:

.. list-table::
   :header-rows: 1

   * - check
     - B0
     - trial
   * - setup SS
     - +24.6
     - +24.6
   * - hold SS
     - +12.7
     - +12.7
   * - setup FF
     - +203.5
     - +203.5
   * - hold FF
     - +1.5
     - +1.5

The worst paths lie elsewhere and are the same in both. ``make b0-eco2-paths``
reads each run's SPEF into sta with the flow's SS and FF libraries and
``constraints/mipgen_func.sdc``, and reports the slack through the two pins that
read the head_format bits (build/b0/eco2/flow/paths_*.txt):

.. list-table::
   :header-rows: 1

   * - pin, check
     - B0 SS
     - trial SS
     - B0 FF
     - trial FF
   * - hold4054.A (h1), setup
     - +412.8
     - +351.6
     - +624.1
     - +590.0
   * - hold4054.A (h1), hold
     - +53.3
     - +94.3
     - +15.0
     - +36.5
   * - _079364_.A (h0), setup
     - +460.0
     - +407.8
     - +644.9
     - +615.3
   * - _079364_.A (h0), hold
     - +95.0
     - +115.3
     - +34.4
     - +45.3

The inverter and NAND2 cost these paths 52 to 61 ps of setup at SS and 30 to
34 ps at FF, and add 11 to 41 ps of hold margin. The worst of them (head_q[272] to
beat_q[10]) keeps 352 ps at SS.

No timing repair was needed.

Other checks
------------

The rule check (``drt::check_drc`` in openroad) covers the box around the changed
nets, 130.0 to 147.0 um by 11.1 to 85.3 um, on B0's DEF and on the patched one::

   rule check in the changed box: 40 violations in B0, 40 after the ECO, 0 new, 0 gone

The scan chains of the patched netlist have B0's lengths and polarities::

   scan chains: PASSED: 17 chains, 0 faults, lengths and polarities as B0's

The GDS (build/b0/eco2/flow/results/asap7/mipgen/base/6_final.gds) was streamed
by the stock flow's merge from the patched DEF, with the same warnings as B0's.

The self-test refuses each faulty copy for the reason expected::

   ok   selftest m3: 2 nets extended, rule check as B0's
   ok   selftest raised: FAIL def_splice: net _002835_ uses M5, outside M1,M2,M3,M4
   ok   selftest held_rewired: FAIL def_splice: net _000001_ is not listed but its connections changed: ...
   ok   selftest cell_moved: FAIL def_splice: ...: header differs at line 1257: ...
   ok   selftest pin_missed: FAIL def_splice: net _002835_: released wiring does not reach its pin ...
   ok   selftest drc_more: FAIL def_splice: 1 violations that B0 does not have
   ok   selftest scan_moved: FAIL chain 16 forks or stops after 94 flops (next: nothing)

Not checked or open
-------------------

- The goals check was not run, and by the frozen figures cells_added and
  cells_removed would each miss their goal of 0 by one (the tie swap).
- Only equiv, frozen, parasitics and slack were run in sign-off. Routing,
  antenna, DRC, LVS, gatesim, rtl, structure, electrical and the rest were not.
  The rule check above covers only the changed box.
- openroad's rule check finds 40 markers in that box on B0 itself, mostly
  Lef58EolKeepOut, where B0's router reported 0 violations and sign-off's DRC
  passed. The markers were not looked into.
- Shift mode is not proved. The scan check compares chain lengths and
  polarities, not the order of the flops.
- Extension of nets that reach above M4 was tested only in the M3 self-test and
  by the rule check, not by sign-off's frozen check.
