set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# pins go on tracks, spread evenly from first to last (database units)
proc place_row { names edge layer_name first last } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $edge eq "south" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set pitch [expr { [lindex $tracks 1] - $origin }]
  set width [expr { [$layer getWidth] / double($dbu) }]
  set depth 0.24
  set count [llength $names]
  set step [expr { $count > 1 ? double($last - $first) / ($count - 1) : 0.0 }]
  set previous -1
  for { set i 0 } { $i < $count } { incr i } {
    set want [expr { $first + $i * $step }]
    set track [expr { $origin + round(($want - $origin) / $pitch) * $pitch }]
    if { $track <= $previous } {
      utl::error FLW 921 "pins too dense on the $edge edge at [lindex $names $i]"
    }
    set previous $track
    set position [expr { $track / double($dbu) }]
    switch $edge {
      west {
        set location [list [expr { [$die xMin] / double($dbu) }] $position]
        set size [list $depth $width]
      }
      east {
        set location [list [expr { [$die xMax] / double($dbu) }] $position]
        set size [list $depth $width]
      }
      south {
        set location [list $position [expr { [$die yMin] / double($dbu) }]]
        set size [list $width $depth]
      }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# tile stream, west, in tile_tdata bit order with the controls between the halves
set tdata [bus tile_tdata 256]
set west [concat [lrange $tdata 0 127] tile_tvalid tile_tlast tile_tready [bus tile_tuser 17] \
  [lrange $tdata 128 255]]
set inset [expr { round(2.0 * $dbu) }]
place_row $west west M4 [expr { [$core yMin] + $inset }] [expr { [$core yMax] - $inset }]

# mip stream, east, on M6 over the staging memories stacked in the south-east corner
set stage_master [[ord::get_db] findMaster $::env(MIPGEN_STAGE_MACRO)]
set stage_top [expr { [$core yMin] + 2 * [$stage_master getHeight] + 2 * $inset }]
set mdata [bus mip_tdata 256]
set east [concat [lrange $mdata 0 127] mip_tvalid mip_tlast mip_tready [bus mip_tkeep 32] \
  [bus mip_tuser 27] [lrange $mdata 128 255]]
place_row $east east M6 [expr { [$core yMin] + $inset }] [expr { $stage_top - $inset }]

# south, clk_core at the centre with the test pins west of it and the APB east of it
set pitch [expr { round(0.384 * $dbu) }]
set centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
set south_west [concat [bus scan_in 17] [bus scan_out 17] scan_en scan_mode rst_core_n]
set south_east [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] \
  [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr]
place_row $south_west south M5 [expr { $centre - [llength $south_west] * $pitch }] [expr { $centre - $pitch }]
place_row clk_core south M5 $centre $centre
place_row $south_east south M5 [expr { $centre + $pitch }] [expr { $centre + [llength $south_east] * $pitch }]

# every port must have been placed
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 922 "port [$bterm getName] has no place"
  }
}
