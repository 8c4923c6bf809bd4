Rule-check markers on stepping B0
=================================

Stepping B0 (mipgen_l8_b0, release 1.4) was routed with 0 violations, and the
DRC of sign-off passed. openroad's rule check (``drt::check_drc``) still finds
markers on B0's final DEF, first seen in the box of the ECO 2 trial. This record
covers the whole die. The markers are an artifact of how openroad's checker
reads the layout. The metal that it reports as missing, or as forming a corner,
is in the DEF, in openroad's own database after the DEF is read, and in the
streamed GDS. No marker was found to be a violation of the kit's rules on M1 to
M5. Six markers on M6 are left open (see below).

The runs are made by ``make b0-markers`` (7 min 21 s at 4 threads, peak 12.9 GB),
and ``make b0-markers-selftest`` shows that the tally refuses a report line it
cannot read. Outputs are in build/b1/markers.

Stages and runs
---------------

In the stock flow, 5_2_route.odb is written by the detailed route stage and holds
no filler. 5_3_fillcell.odb adds the fillers, 5_route.odb is a copy of it,
6_1_fill.odb is the density fill stage, and 6_final.odb and 6_final.def are
written by the final report stage. openroad cannot load the router's databases
(schema revision 0.139, where openroad reads up to 0.129). It was therefore given
B0's 6_final.def and a DEF of 5_2_route.odb written by the router, each read with
the technology LEF, both cell LEFs and the two SRAM LEFs into a fresh session.
The router's own check ran on 5_2_route.odb, 5_route.odb, 6_final.odb and on
6_final.def read back (tools/b1_markers.mk).

A single check over the whole die peaked at 21.7 GB, so the make target checks
the die in four abutting vertical strips. The strips gave exactly the 761 markers
of the single check, and the 40 of them inside the ECO 2 box are the 40 that the
trial reported.

.. list-table:: Markers by rule and layer
   :header-rows: 1

   * - rule
     - layer
     - openroad, DEF of 5_2_route
     - openroad, 6_final.def
     - router, 5_2_route.odb, 5_route.odb, 6_final.odb, 6_final.def
   * - Metal Spacing
     - M1 / M2 / M3 / M4 / M5
     - 22 / 13 / 55 / 10 / 9
     - 22 / 13 / 55 / 10 / 9
     - 0
   * - Lef58SpacingEndOfLine
     - M2 / M3 / M4 / M5
     - 9 / 24 / 22 / 13
     - 9 / 24 / 22 / 13
     - 0
   * - Lef58EolKeepOut
     - M2 / M3 / M4 / M5 / M6
     - 64 / 227 / 90 / 42 / 6
     - 64 / 227 / 90 / 42 / 6
     - 0
   * - Corner Spacing
     - M2 / M3 / M4 / M5 / M6
     - 98 / 34 / 2 / 1 / 4
     - 98 / 34 / 2 / 1 / 4
     - 0
   * - Min Width
     - M5
     - 16
     - 16
     - 0
   * - total
     -
     - 761
     - 761
     - 0

The database before fill shows the same markers as the final DEF, marker for
marker, so neither the fillers nor the final stages add any. The router's check
finds none on any stage, whether it reads its own database or the DEF. A DEF that
openroad writes back from its own read of 6_final.def gives the same 40 markers in
the ECO 2 box. The DEF itself is therefore not changed by the round trip. The
difference lies in how openroad's checker reads it.

Cause
-----

Each marker was read against the GDS that the flow streamed from the same DEF
(``scripts/marker_counts.py measure``). The metal on the marker's layer within
1 nm of the marker was merged into pieces.

- 580 markers lie on a single piece of metal. These are every Metal Spacing,
  Lef58SpacingEndOfLine and Min Width marker, and 387 of the 429 Lef58EolKeepOut
  markers. For the single-net markers on M2 to M5, the net's own wires and vias
  in openroad's database after read_def cover the marker box in 556 of 560
  (``scripts/marker_shapes.py``). The M1 markers sit on cell pins, which that
  script does not read.
- 181 markers lie between two pieces of different nets (all 139 Corner Spacing
  and 42 Lef58EolKeepOut). In every case the two pieces run beside each other,
  by 1 nm to at least 50 nm, at exactly the layer's minimum spacing (18 nm on M2
  and M3, 24 nm on M4 and M5, 32 nm on M6).

The checker loses shapes that are present. Three tests show it.

- A single-net marker depends on the size of the checked box. The M3 marker of
  net _007321_ at (137.664, 50.621) is absent in a 3 um square around it and
  present in 5 um and 7 um squares and over the whole die. It does not depend on
  the thread count (1 and 4 threads gave the same 40 markers in the ECO 2 box), nor
  on the direction or order of the wire in the DEF.
- The Corner Spacing marker of _007321_ and _026248_ at (138.875, 53.856) has
  the same box when the patch that runs the two wires beside each other is
  deleted, and also when the patch is widened to give an 8 nm run. The checker
  does not see that patch at all.
- The M1 gap read below lies inside the pin of the cell that the via lands on,
  and all 22 M1 markers lie on one piece of metal in the GDS.

Markers read against the rule
-----------------------------

The rules are quoted from the kit's technology LEF. Lengths are in um.

.. list-table::
   :header-rows: 1

   * - marker
     - shapes at the marker
     - rule
     - reading
   * - Metal Spacing, Lef58SpacingEndOfLine, 3 Lef58EolKeepOut, M5,
       clknet_0__016616_, (133.680, 47.987) - (133.704, 47.989)
     - VIA45 top 47.941 to 47.987, VIA56 bottom 47.989 to 48.043, wire
       (133.692, 47.964) to (133.692, 48.016), 24 wide, drawn 47.952 to 48.028.
       GDS: one rectangle 133.680 to 133.704 by 47.941 to 48.044
     - M5 SPACING 0.024 ENDOFLINE 0.025 WITHIN 0.04 ENDTOEND 0.04
     - the 2 nm end-to-end space is covered by the wire. Artifact
   * - Metal Spacing, 3 Lef58EolKeepOut, M3, _007321_, (137.664, 50.621) -
       (137.682, 50.635)
     - VIA23 top 50.593 to 50.621, VIA34 bottom 50.635 to 50.669, wire 50.598 to
       50.661. GDS: one piece 50.593 to 50.922
     - M3 SPACING 0.018 ENDOFLINE 0.025 WITHIN 0.0125 ENDTOEND 0.031
     - the 14 nm space is covered by the wire. Artifact
   * - Metal Spacing, M1, _037292_, (133.641, 66.476) - (133.668, 66.483)
     - VIA12 bottom 133.641 to 133.659 by 66.454 to 66.476, inside pin Y of
       _092070_ (AO32x1, FN), whose rectangle 0.045 0.034 0.063 0.081 lies at
       133.641 to 133.659 by 66.454 to 66.501
     - M1 SPACING 0.018
     - the 7 nm space is inside the pin. Artifact
   * - Corner Spacing, M2, _007321_ and _026248_, (138.875, 53.856) -
       (138.883, 53.874)
     - 138.874 to 139.266 by 53.838 to 53.856, and 138.798 to 138.875 by 53.874 to
       53.892. The two run beside each other for 1 nm at 18 nm
     - M2 CORNERSPACING CONVEXCORNER WIDTH 0.0 SPACING 0.02, SPACING 0.018
     - no corner-to-corner, spacing met. The checker's corner at 138.883 is the
       VIA23 edge, without the patch. Artifact
   * - Lef58EolKeepOut, M2, _021430_ and _039237_, (37.903, 33.606) -
       (37.903, 33.624)
     - 37.818 to 37.904 by 33.588 to 33.606, and 37.903 to 38.430 by 33.624 to
       33.642. Ends staggered by 1 nm, 18 nm apart
     - M2 EOLKEEPOUT 0.025 EXTENSION 0.0 0.0125 0.031 CORNERONLY
     - the zone beside each end reaches 12.5 nm, and the other wire lies 18 nm
       away. Not a violation. The marker stays in a 3 um box
   * - Min Width, M5, 16 markers
     - one piece, 24 nm wide at the marker
     - M5 WIDTH 0.024
     - width met. Artifact

The 36 two-net Lef58EolKeepOut markers on M2 and M3 all have this staggered
form, 18 nm apart, outside the 12.5 nm zone.

Open markers on M6
------------------

On M6 the kit's LEF gives EOLKEEPOUT 0.05 EXTENSION 0.048 0.03225 0.048
CORNERONLY. Its 32.25 nm side extension reaches 0.25 nm past the 32 nm minimum
spacing, so a wire on the next track that runs past a line end enters the zone.
This holds at every such line end, and openroad flags only six, so the six were
not taken as real violations. They were not resolved against the design rule
manual. None lies on M1 to M4, so a scratch reroute of M1 to M4 nets would not
reach them.

.. list-table::
   :header-rows: 1

   * - box (um)
     - nets
     - run beside
   * - (161.588, 43.936) - (161.588, 43.968)
     - VDD, _034169_
     - 0.001
   * - (181.571, 55.584) - (181.571, 55.616)
     - net2953, net3088
     - 0.025
   * - (181.547, 55.648) - (181.547, 55.680)
     - clknet_leaf_6__016586_, net2953
     - 0.001
   * - (185.507, 65.824) - (185.516, 65.856) and (185.588, 65.824) - (185.605, 65.856)
     - VSS, _034789_
     - 0.050
   * - (191.123, 113.696) - (191.125, 113.728)
     - clknet_leaf_6__016579_, net2630
     - 0.001

Not checked
-----------

- The internal reason why openroad's checker drops these shapes was not found.
  The evidence above is from edits, box sizes and shape listings.
- The measurement finds pieces and their spacing, run and width. It does not
  re-implement the end-of-line rules. Only the classes quoted above were read
  by hand.
- The router's check does not mark line ends that a stricter reading of the
  end-of-line rules would flag. It counts 6391 of them and 1158 cuts at tight
  line ends on every stage. These were not compared with openroad's markers one
  by one.
- Two M2 markers and two Min Width markers on M5 that the nets' own shapes do
  not cover, and the M1 markers on pins, were read only against the GDS.
- The make target's peak of 12.9 GB is just over the 12 GB meant for these runs.
