read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set results $::env(RESULTS_DIR)
read_def $results/eco2_1_pruned.def

set block [ord::get_db_block]

proc read_words { path } {
  set handle [open $path]
  set lines {}
  foreach line [split [read -nonewline $handle] \n] {
    if { [llength $line] > 0 } {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

set changed {}
foreach line [read_words $results/eco2_nets.txt] {
  dict set changed [lindex $line 0] [lindex $line 1]
}
set added {}
foreach line [read_words $results/eco2_pins.txt] {
  lassign $line net state inst pin
  if { $state eq "add" } {
    dict set added "$inst $pin" 1
  }
}

# An extended net's kept wiring is held with the pins it still has. The pins it
# gained form a net of their own with a pin at the anchor on the kept wiring,
# and the splice adds that net's branches to the kept wiring. The anchor pin
# overlaps the held wire, which the router marks as a short; it is gone once the
# two are one net again.
set anchors {}
foreach line [read_words $results/eco2_anchors.txt] {
  lassign $line name layer_name x y
  set net [$block findNet $name]
  set tap [odb::dbNet_create $block eco2_tap_$name]
  foreach iterm [$net getITerms] {
    if { [dict exists $added "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"] } {
      $iterm disconnect
      $iterm connect $tap
    }
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr { [$layer getWidth] / 2 }]
  set anchor [odb::dbBTerm_create $tap eco2_anchor_$name]
  $anchor setIoType INPUT
  set shape [odb::dbBPin_create $anchor]
  odb::dbBox_create $shape $layer [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]
  $shape setPlacementStatus FIRM
  lappend anchors $anchor
  dict set changed eco2_tap_$name route
}

# Every other net is held as special wiring, shape by shape, so that the router
# sees it as fixed metal and can neither move nor rip it up. FIXED regular wires
# are not enough: the router still reroutes them.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set routed {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  set name [$net getName]
  if { [dict exists $changed $name] && [dict get $changed $name] eq "route" } {
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend routed $name
    continue
  }
  if { $wire ne "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
set listed 0
foreach mode [dict values $changed] {
  if { $mode eq "route" } {
    incr listed
  }
}
if { [llength $routed] != $listed } {
  utl::error FLW 1111 "$listed nets to route, [llength $routed] found"
}
utl::info FLW 1112 "$held nets held as special wiring, [llength $routed] to route"

set top $::env(MIPGEN_ECO2_TOP_LAYER)
set_routing_layers -signal M2-$top
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer $top \
  -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt -verbose 1

foreach anchor $anchors {
  odb::dbBTerm_destroy $anchor
}
write_def $results/eco2_2_scratch.def
