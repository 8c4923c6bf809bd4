# via stacks from the M8 and M9 mesh down to the followpins and to the memories'
# M4 supply pins; pdngen would fill whole overlaps with vias, so they are drawn here
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set die [$block getDieArea]
foreach name {M2 M3 M4 M5 M6 M7 M8 M9} {
  set layer($name) [$tech findLayer $name]
}
foreach name {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78 VIA89} {
  set via($name) [$tech findVia $name]
}

# stacks use only M7 tracks 0.016 + 0.064n um with n = 1 mod 3; a track beside a
# reserved one keeps 0.048 um to its centre line, and one stack per pair of free
# tracks keeps the V6 and V7 cuts apart
set column_first [expr { [$die xMin] + 80 }]
set column_pitch 192
set m6_grid [$block findTrackGrid $layer(M6)]
set m6_tracks [$m6_grid getGridY]
set m6_origin [lindex $m6_tracks 0]
set m6_pitch [expr { [lindex $m6_tracks 1] - $m6_origin }]

# supply shapes by net
set nets {VDD VSS}
foreach name $nets {
  set m9($name) {}
  set m8($name) {}
  set targets($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      switch [[$box getTechLayer] getName] {
        M9 { lappend m9($name) $coords }
        M8 { lappend m8($name) $coords }
        M2 { lappend targets($name) [concat M2 $coords] }
      }
    }
  }
}

# memory supply pins, from the LEF shapes in the placed orientation
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach name $nets {
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [[$shape getTechLayer] getName] ne "M4" } {
          continue
        }
        if { $orient in {MY R180} } {
          set x1 [expr { [$box xMax] - [$shape xMax] }]
          set x2 [expr { [$box xMax] - [$shape xMin] }]
        } else {
          set x1 [expr { [$box xMin] + [$shape xMin] }]
          set x2 [expr { [$box xMin] + [$shape xMax] }]
        }
        if { $orient in {MX R180} } {
          set y1 [expr { [$box yMax] - [$shape yMax] }]
          set y2 [expr { [$box yMax] - [$shape yMin] }]
        } else {
          set y1 [expr { [$box yMin] + [$shape yMin] }]
          set y2 [expr { [$box yMin] + [$shape yMax] }]
        }
        lappend targets($name) [list M4 $x1 $y1 $x2 $y2 [$inst getName]]
      }
    }
  }
}

# each M8 strap must lie on a rail of its own net, or stacks of the other net
# beside it would touch it
foreach name $nets {
  foreach strap $m8($name) {
    lassign $strap x1 y1 x2 y2
    set centre [expr { ($y1 + $y2) / 2 }]
    set found 0
    foreach target $targets($name) {
      lassign $target kind tx1 ty1 tx2 ty2
      if { $kind eq "M2" && ($ty1 + $ty2) / 2 == $centre } {
        set found 1
        break
      }
    }
    if { !$found } {
      utl::error FLW 941 "$name M8 strap at y [expr { $centre / 1000.0 }] is not on a $name rail"
    }
  }
}

proc overlaps { a1 a2 b1 b2 } {
  expr { $a1 < $b2 && $b1 < $a2 }
}

proc rect { swire layer x1 y1 x2 y2 } {
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
}

proc cut { swire via x y } {
  odb::dbSBox_create $swire $via $x $y STRIPE
}

# top of a stack at x, y6: an M8 strap of the same net, or a pad and a V8 cut
# under the M9 strap where no M8 strap lies; a pad keeps the 0.080 um that M8
# needs beside a narrow shape from every strap
proc stack_top { name other x y6 } {
  upvar 1 m8 m8
  set clear [expr { 44 + 80 }]
  foreach strap8 $m8($name) {
    lassign $strap8 mx1 my1 mx2 my2
    if { [overlaps [expr { $x - $clear }] [expr { $x + $clear }] $mx1 $mx2] &&
         [overlaps [expr { $y6 - $clear }] [expr { $y6 + $clear }] $my1 $my2] } {
      if { $x - 27 >= $mx1 && $x + 27 <= $mx2 && $y6 - 20 >= $my1 && $y6 + 20 <= $my2 } {
        return strap
      }
      return none
    }
  }
  foreach strap8 $m8($other) {
    lassign $strap8 mx1 my1 mx2 my2
    if { [overlaps [expr { $x - $clear }] [expr { $x + $clear }] $mx1 $mx2] &&
         [overlaps [expr { $y6 - $clear }] [expr { $y6 + $clear }] $my1 $my2] } {
      return none
    }
  }
  return pad
}

set macro_stacks {}
foreach name $nets {
  set other [expr { $name eq "VDD" ? "VSS" : "VDD" }]
  set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
  set rail_stacks 0
  foreach strap $m9($name) {
    lassign $strap sx1 sy1 sx2 sy2
    set first [expr { $column_first + (($sx1 + 20 - $column_first + $column_pitch - 1) / $column_pitch) * $column_pitch }]
    for { set x $first } { $x + 20 <= $sx2 } { incr x $column_pitch } {
      foreach target $targets($name) {
        lassign $target kind tx1 ty1 tx2 ty2 owner
        set reach [expr { $kind eq "M2" ? 14 : 23 }]
        if { $x - $reach < $tx1 || $x + $reach > $tx2 } {
          continue
        }
        set y [expr { ($ty1 + $ty2) / 2 }]

        # the stack turns up to M6 on the nearest M6 track that lets its top
        # clear the M8 straps, at most two tracks off the rail
        set nearest [expr { $m6_origin + round(double($y - $m6_origin) / $m6_pitch) * $m6_pitch }]
        set top none
        foreach shift {0 -1 1 -2 2} {
          set y6 [expr { $nearest + $shift * $m6_pitch }]
          set top [stack_top $name $other $x $y6]
          if { $top ne "none" } {
            break
          }
        }
        if { $top eq "none" } {
          continue
        }

        if { $kind eq "M2" } {
          cut $swire $via(VIA23) $x $y
          rect $swire $layer(M3) [expr { $x - 9 }] [expr { $y - 20 }] [expr { $x + 9 }] [expr { $y + 20 }]
          cut $swire $via(VIA34) $x $y
          rect $swire $layer(M4) [expr { $x - 42 }] [expr { $y - 12 }] [expr { $x + 42 }] [expr { $y + 12 }]
          incr rail_stacks
        } else {
          dict incr macro_stacks "$owner $name"
        }
        cut $swire $via(VIA45) $x $y
        rect $swire $layer(M5) [expr { $x - 12 }] [expr { min($y, $y6) - 42 }] \
          [expr { $x + 12 }] [expr { max($y, $y6) + 42 }]
        cut $swire $via(VIA56) $x $y6
        rect $swire $layer(M6) [expr { $x - 36 }] [expr { $y6 - 16 }] [expr { $x + 36 }] [expr { $y6 + 16 }]
        cut $swire $via(VIA67) $x $y6
        rect $swire $layer(M7) [expr { $x - 16 }] [expr { $y6 - 36 }] [expr { $x + 16 }] [expr { $y6 + 36 }]
        cut $swire $via(VIA78) $x $y6
        if { $top eq "pad" } {
          rect $swire $layer(M8) [expr { $x - 44 }] [expr { $y6 - 44 }] [expr { $x + 44 }] [expr { $y6 + 44 }]
          cut $swire $via(VIA89) $x $y6
        }
      }
    }
  }
  utl::info FLW 942 "$name: $rail_stacks stacks to the followpins"
}

# every memory needs stacks on both supplies
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach name $nets {
    set count [expr { [dict exists $macro_stacks "[$inst getName] $name"] ? [dict get $macro_stacks "[$inst getName] $name"] : 0 }]
    if { $count < 8 } {
      utl::error FLW 943 "[$inst getName] has $count $name stacks"
    }
    utl::info FLW 944 "[$inst getName] $name: $count stacks"
  }
}

# every rail segment and memory pin must now reach the supply pins
foreach name $nets {
  check_power_grid -net $name
}
