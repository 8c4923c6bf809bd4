set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr { round(2.0 * $dbu) }]

# signal pins of both memories are M4 shapes at the M4 track pitch, so a y on
# the track grid puts every pin centre on a track
set m4_pitch [expr { round(0.048 * $dbu) }]
proc snap_down { value step } { expr { ($value / $step) * $step } }
proc snap_up { value step } { expr { (($value + $step - 1) / $step) * $step } }

proc place_memory { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 911 [format "%s %s at %.3f %.3f" [$inst getName] $orient \
    [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }]]
}

# find the memories
set psum {}
set stage {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq $::env(MIPGEN_PSUM_MACRO) } {
    if { ![regexp {u_psum_b([01])_s([012])} [$inst getName] -> bank slice] } {
      utl::error FLW 912 "partial-sum memory with unexpected name [$inst getName]"
    }
    dict set psum $slice $bank $inst
  } elseif { $master eq $::env(MIPGEN_STAGE_MACRO) } {
    if { ![regexp {u_stage_([01])} [$inst getName] -> index] } {
      utl::error FLW 913 "staging memory with unexpected name [$inst getName]"
    }
    dict set stage $index $inst
  }
}
if { [dict size $psum] != 3 || [llength [concat {*}[dict values $psum]]] != 12 || [dict size $stage] != 2 } {
  utl::error FLW 914 "expected six partial-sum and two staging memories"
}

# staging memories, stacked in the south-east corner, pins facing west
set stage_master [[dict get $stage 0] getMaster]
set stage_width [$stage_master getWidth]
set stage_height [$stage_master getHeight]
set stage_x [expr { [$core xMax] - $stage_width }]
set y [snap_up [$core yMin] $m4_pitch]
foreach index {0 1} {
  place_memory [dict get $stage $index] $stage_x $y R0
  set y [snap_up [expr { $y + $stage_height + 2 * $halo }] $m4_pitch]
}

# partial-sum row against the north edge, one mirrored pair a slice with the pins
# of both banks facing the channel that holds the slice's registers
set psum_master [[dict get $psum 0 0] getMaster]
set psum_width [$psum_master getWidth]
set psum_height [$psum_master getHeight]
set channel [expr { round($::env(MIPGEN_PSUM_CHANNEL) * $dbu) }]
set pair_width [expr { 2 * $psum_width + $channel }]
set row_width [expr { 3 * $pair_width + 2 * 2 * $halo }]
set free_west [$core xMin]
set free_east [expr { $stage_x - 2 * $halo }]
if { $row_width > $free_east - $free_west } {
  utl::error FLW 915 "partial-sum row is [expr { $row_width / 1000.0 }] um, only [expr { ($free_east - $free_west) / 1000.0 }] um free"
}
set x [expr { $free_west + ($free_east - $free_west - $row_width) / 2 }]
set psum_y [snap_down [expr { [$core yMax] - $psum_height }] $m4_pitch]
foreach slice {0 1 2} {
  place_memory [dict get $psum $slice 0] $x $psum_y MY
  place_memory [dict get $psum $slice 1] [expr { $x + $psum_width + $channel }] $psum_y R0
  set x [expr { $x + $pair_width + 2 * $halo }]
}
