namespace eval spares {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable site_origin [[$block getCoreArea] xMin]
  variable site_width 0
  variable row_height 0
  variable row_ys {}
  variable rows {}
  variable taken {}
  variable stacks {}
  variable cells {}
  variable keepouts {}
  variable counts {}
}

proc spares::um { value } {
  variable dbu
  return [expr { round($value * $dbu) }]
}

proc spares::microns { value } {
  variable dbu
  return [expr { double($value) / $dbu }]
}

proc spares::setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# the platform forbids *x1p* and *xp* cells; its bar on SDF* and ICG* holds for
# repair only, and the spare flop is the scan flop
proc spares::master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 990 "spare master $name is not in the libraries"
  }
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7*} {
    if { [string match $pattern $name] } {
      utl::error FLW 991 "spare master $name is a cell that the platform forbids"
    }
  }
  return $master
}

proc spares::mark { kind xlo ylo xhi yhi } {
  variable $kind
  variable row_ys
  variable row_height
  foreach y $row_ys {
    if { $y < $yhi && $y + $row_height > $ylo } {
      dict lappend $kind $y [list $xlo $xhi]
    }
  }
}

# the grid's via stacks land on the followpins, and the placer refuses a cell with
# M2 shapes of its own below them
proc spares::has_m2 { master } {
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
  }
  foreach shape $shapes {
    if { [$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M2" } {
      return 1
    }
  }
  return 0
}

proc spares::span_free { y x width m2 } {
  variable rows
  variable taken
  variable stacks
  if { ![dict exists $rows $y] } {
    return ""
  }
  set orient ""
  foreach segment [dict get $rows $y] {
    lassign $segment low high row_orient
    if { $x >= $low && $x + $width <= $high } {
      set orient $row_orient
    }
  }
  if { $orient eq "" } {
    return ""
  }
  set blocked {}
  if { [dict exists $taken $y] } {
    lappend blocked {*}[dict get $taken $y]
  }
  if { $m2 && [dict exists $stacks $y] } {
    lappend blocked {*}[dict get $stacks $y]
  }
  foreach interval $blocked {
    lassign $interval low high
    if { $low < $x + $width && $high > $x } {
      return ""
    }
  }
  return $orient
}

# placed cell length that a span covers
proc spares::overlap { y x width } {
  variable cells
  if { ![dict exists $cells $y] } {
    return 0
  }
  set row [dict get $cells $y]
  set first [lsearch -integer -bisect -index 0 $row [expr { $x - 8000 }]]
  set covered 0
  for { set i [expr { max($first, 0) }] } { $i < [llength $row] } { incr i } {
    lassign [lindex $row $i] low high
    if { $low >= $x + $width } {
      break
    }
    if { $high > $x } {
      incr covered [expr { min($high, $x + $width) - max($low, $x) }]
    }
  }
  return $covered
}

# a cluster goes where it pushes the fewest placed cells aside: dropped onto the
# grid points, the clusters had legalization move lane_sum's pair-sum adders by up
# to 13 um, that path lost 130 ps, and the tree builder answered with a tree 30 ps
# shorter than A0's
proc spares::best_spot { widths m2 cx cy reach reach_rows } {
  variable dbu
  variable row_ys
  variable row_height
  variable site_origin
  variable site_width
  set count [llength $widths]
  set centre [lsearch -integer -bisect $row_ys [expr { $cy - $row_height / 2 }]]
  set step [expr { 2 * $site_width }]
  set best ""
  set best_cost ""
  for { set shift -$reach_rows } { $shift <= $reach_rows } { incr shift } {
    set first [expr { $centre + $shift - $count / 2 }]
    if { $first < 0 || $first + $count > [llength $row_ys] } {
      continue
    }
    set ys [lrange $row_ys $first [expr { $first + $count - 1 }]]
    if { [lindex $ys end] - [lindex $ys 0] != ($count - 1) * $row_height } {
      continue
    }
    set dy [expr { abs([lindex $ys [expr { $count / 2 }]] + $row_height / 2 - $cy) }]
    for { set dx -$reach } { $dx <= $reach } { incr dx $step } {
      set spans {}
      set pushed 0
      foreach y $ys width $widths flag $m2 {
        set x [expr { $cx + $dx - $width / 2 }]
        set x [expr { $site_origin + round(double($x - $site_origin) / $site_width) * $site_width }]
        set orient [span_free $y $x $width $flag]
        if { $orient eq "" } {
          set spans ""
          break
        }
        lappend spans [list $x $y $orient]
        incr pushed [overlap $y $x $width]
      }
      if { $spans eq "" } {
        continue
      }
      # um2 pushed aside, and 0.02 um2 for each um away from the target
      set cost [expr { double($pushed) * $row_height / ($dbu * $dbu) + 0.02 * (abs($dx) + $dy) / double($dbu) }]
      if { $best_cost eq "" || $cost < $best_cost } {
        set best $spans
        set best_cost $cost
      }
    }
  }
  return $best
}

proc spares::place { inst x y orient { new 1 } } {
  variable counts
  set master [$inst getMaster]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  mark taken $x $y [expr { $x + [$master getWidth] }] [expr { $y + [$master getHeight] }]
  if { $new } {
    dict incr counts [$master getName]
  }
}

# each row of a cluster with its cells and the value of their inputs, which turns
# off each gate's series stack and leaves it at its lowest leakage with a defined
# output
set spares::cluster {
  {
    {inv_x2   INVx2_ASAP7_75t_L   low}
    {inv_x4   INVx4_ASAP7_75t_L   low}
    {buf_x2   BUFx2_ASAP7_75t_L   low}
    {buf_x4   BUFx4_ASAP7_75t_L   low}
    {nand2_x1 NAND2x1_ASAP7_75t_L low}
    {nor2_x1  NOR2x1_ASAP7_75t_L  high}
    {aoi22    AOI22x1_ASAP7_75t_L low}
  }
  {
    {nand2_x2 NAND2x2_ASAP7_75t_L low}
    {tielo    TIELOx1_ASAP7_75t_L tie}
    {tiehi    TIEHIx1_ASAP7_75t_L tie}
    {nor2_x2  NOR2x2_ASAP7_75t_L  high}
    {xor2     XOR2x2_ASAP7_75t_L  low}
  }
  {
    {sdfh     SDFHx1_ASAP7_75t_L  low}
    {oai22    OAI22x1_ASAP7_75t_L high}
    {ao22     AO22x1_ASAP7_75t_L  low}
  }
}

proc spares::place_cluster { tag cx cy reach reach_rows } {
  variable block
  variable cluster
  set widths {}
  set m2 {}
  foreach row $cluster {
    set width 0
    set flag 0
    foreach cell $row {
      set master [master [lindex $cell 1]]
      incr width [$master getWidth]
      set flag [expr { $flag || [has_m2 $master] }]
    }
    lappend widths $width
    lappend m2 $flag
  }
  set spans [best_spot $widths $m2 $cx $cy $reach $reach_rows]
  if { $spans eq "" } {
    return 0
  }

  set low_net [odb::dbNet_create $block "spare_${tag}_lo"]
  set high_net [odb::dbNet_create $block "spare_${tag}_hi"]
  foreach row $cluster span $spans {
    lassign $span x y orient
    foreach cell $row {
      lassign $cell type master_name tie
      set master [master $master_name]
      set inst [odb::dbInst_create $block $master "spare_${tag}_$type"]
      place $inst $x $y $orient
      incr x [$master getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] in {POWER GROUND} } {
          continue
        }
        if { $tie eq "tie" } {
          $iterm connect [expr { [string match TIEHI* $master_name] ? $high_net : $low_net }]
        } elseif { [$mterm getIoType] eq "INPUT" } {
          $iterm connect [expr { $tie eq "high" ? $high_net : $low_net }]
        }
      }
      # a dont_touch flop stops the tree builder, so FIRM alone holds it
      if { ![string match SDF* $master_name] } {
        $inst setDoNotTouch 1
      }
    }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  return 1
}

proc spares::matching { patterns } {
  variable block
  set found {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        lappend found $inst
        break
      }
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 993 "no placed cell matches $patterns"
  }
  return $found
}

# rows, fixed cells, SRAM halos and the via stacks
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spares::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set spares::row_height [$box dy]
  set spares::site_width [[$row getSite] getWidth]
}
set spares::row_ys [lsort -integer [dict keys $spares::rows]]

set halo [spares::setting MIPGEN_SPARE_MACRO_HALO {2 2}]
set halo_x [spares::um [lindex $halo 0]]
set halo_y [spares::um [lindex $halo end]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    set keepout [list [$inst getName] [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
      [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
    lappend spares::keepouts $keepout
    spares::mark taken {*}[lrange $keepout 1 end]
  } elseif { [$inst isFixed] } {
    spares::mark taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set row [lindex $spares::row_ys [expr { max(0, [lsearch -integer -bisect $spares::row_ys $y]) }]]
    dict lappend spares::cells $row [list [$box xMin] [$box xMax]]
  }
}
dict for {y row} $spares::cells {
  dict set spares::cells $y [lsort -integer -index 0 $row]
}

foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getWireShapeType] eq "FOLLOWPIN" } {
        continue
      }
      if { [$box isVia] } {
        set via [expr { [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if { [$layer getName] in {M1 M2} } {
        spares::mark stacks [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# running-sum accumulators
set margin [spares::um [spares::setting MIPGEN_SPARE_LOOP_MARGIN 5]]
set xlo [$core xMax]
set ylo [$core yMax]
set xhi [$core xMin]
set yhi [$core yMin]
foreach inst [spares::matching {u_reduce.l4_sum_q* u_reduce.l5_sum_q*}] {
  set box [$inst getBBox]
  set xlo [expr { min($xlo, [$box xMin]) }]
  set ylo [expr { min($ylo, [$box yMin]) }]
  set xhi [expr { max($xhi, [$box xMax]) }]
  set yhi [expr { max($yhi, [$box yMax]) }]
}
set keepout [list accumulators [expr { $xlo - $margin }] [expr { $ylo - $margin }] \
  [expr { $xhi + $margin }] [expr { $yhi + $margin }]]
lappend spares::keepouts $keepout
spares::mark taken {*}[lrange $keepout 1 end]
utl::info FLW 995 [format "spares keep out of the accumulators' box %.1f %.1f %.1f %.1f um" \
  {*}[lmap value [lrange $keepout 1 end] { spares::microns $value }]]

# metal-revision ties and their opposites
set tiehi [spares::master TIEHIx1_ASAP7_75t_L]
for { set bit 0 } { $bit < 8 } { incr bit } {
  set name "u_apb_regs.g_metal_revision\[$bit\].u_bit.g_low.u_tie"
  set tie [$block findInst $name]
  if { $tie eq "NULL" } {
    utl::error FLW 996 "metal-revision tie $name is missing"
  }
  set net [[$tie findITerm L] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 997 "metal-revision tie $name drives no net"
  }
  set box [$tie getBBox]
  set width [expr { [[$tie getMaster] getWidth] + [$tiehi getWidth] }]
  set m2 [expr { [spares::has_m2 [$tie getMaster]] || [spares::has_m2 $tiehi] }]
  set spans [spares::best_spot [list $width] [list $m2] [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }] [spares::um 3] 8]
  if { $spans eq "" } {
    utl::error FLW 998 "no free sites beside metal-revision tie $bit"
  }
  lassign [lindex $spans 0] x y orient
  spares::place $tie $x $y $orient 0
  set opposite [odb::dbInst_create $block $tiehi "metal_revision_${bit}_opposite"]
  spares::place $opposite [expr { $x + [[$tie getMaster] getWidth] }] $y $orient
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  $opposite setDoNotTouch 1
}
utl::info FLW 999 "8 metal-revision ties fixed, each with metal_revision_N_opposite in the next site"

# the grid
set pitch [spares::setting MIPGEN_SPARE_PITCH 21]
set columns [expr { max(1, round([spares::microns [$core dx]] / $pitch)) }]
set grid_rows [expr { max(1, round([spares::microns [$core dy]] / $pitch)) }]
set pitch_x [expr { double([$core dx]) / $columns }]
set pitch_y [expr { double([$core dy]) / $grid_rows }]
set grid 0
set skipped {}
for { set r 0 } { $r < $grid_rows } { incr r } {
  for { set c 0 } { $c < $columns } { incr c } {
    set cx [expr { [$core xMin] + round(($c + 0.5) * $pitch_x) }]
    set cy [expr { [$core yMin] + round(($r + 0.5) * $pitch_y) }]
    set inside ""
    foreach keepout $spares::keepouts {
      lassign $keepout name left bottom right top
      set clearance [spares::um 1.5]
      if { $cx > $left - $clearance && $cx < $right + $clearance &&
           $cy > $bottom - $clearance && $cy < $top + $clearance } {
        set inside $name
      }
    }
    if { $inside ne "" } {
      lappend skipped "${r}_$c ($inside)"
    } elseif { [spares::place_cluster "${r}_$c" $cx $cy [spares::um 3] 8] } {
      incr grid
    } else {
      lappend skipped "${r}_$c (no free sites)"
    }
  }
}
utl::info FLW 1000 [format "spare grid %d x %d at %.2f x %.2f um: %d clusters, %d points left out: %s" \
  $columns $grid_rows [spares::microns $pitch_x] [spares::microns $pitch_y] $grid [llength $skipped] \
  [join $skipped {, }]]

# beside the logic that metal fixes most often reach, at the median of its cells
set units {
  tile_in_head  {u_tile_in.head_q*}
  tile_in_order {u_tile_in.g_order*}
  apb_regs      {u_apb_regs.*}
  cfg_core      {u_cfg_core.*}
  drain         {u_drain.*}
}
foreach {unit patterns} $units {
  set xs {}
  set ys {}
  foreach inst [spares::matching $patterns] {
    set box [$inst getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set middle [expr { [llength $xs] / 2 }]
  set cx [lindex [lsort -integer $xs] $middle]
  set cy [lindex [lsort -integer $ys] $middle]
  if { ![spares::place_cluster $unit $cx $cy [spares::um 6] 24] } {
    utl::error FLW 1001 "no free sites for the spare cluster beside $unit"
  }
  set box [[$block findInst "spare_${unit}_tielo"] getBBox]
  utl::info FLW 1002 [format "spare cluster beside %s (%d cells, median %.1f %.1f um) at %.1f %.1f um" \
    $unit [llength $xs] [spares::microns $cx] [spares::microns $cy] \
    [spares::microns [$box xMin]] [spares::microns [$box yMin]]]
}

# reach: clusters where the grid leaves a point of the core farther than the
# reach from every cluster, such as the channels between the partial-sum SRAMs
# and the accumulators' box, each as close to that point as the sites allow
proc spares::centres {} {
  variable block
  set centres {}
  foreach inst [$block getInsts] {
    if { [string match spare_*_tielo [$inst getName]] } {
      set box [$inst getBBox]
      lappend centres [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return $centres
}

proc spares::farthest { points centres } {
  set worst -1
  set worst_point ""
  foreach point $points {
    lassign $point x y
    set nearest ""
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr { hypot($x - $cx, $y - $cy) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_point $point
    }
  }
  return [list $worst {*}$worst_point]
}

set reach [spares::um [spares::setting MIPGEN_SPARE_REACH 16.5]]
set step [spares::um 2]
set points {}
for { set y [expr { [$core yMin] + $step / 2 }] } { $y < [$core yMax] } { incr y $step } {
  for { set x [expr { [$core xMin] + $step / 2 }] } { $x < [$core xMax] } { incr x $step } {
    set in_macro 0
    foreach keepout $spares::keepouts {
      lassign $keepout name left bottom right top
      if { $name ne "accumulators" && $x > $left && $x < $right && $y > $bottom && $y < $top } {
        set in_macro 1
        break
      }
    }
    if { !$in_macro } {
      lappend points [list $x $y]
    }
  }
}
set filled 0
set unreached {}
for { set round 0 } { $round < 24 } { incr round } {
  lassign [spares::farthest $points [concat [spares::centres] $unreached]] distance x y
  if { $distance <= $reach } {
    break
  }
  # out of the accumulators' box, to its nearest edge
  set clearance [spares::um 1.5]
  lassign [lindex $spares::keepouts end] name left bottom right top
  if { $x > $left && $x < $right && $y > $bottom && $y < $top } {
    set moves [list [list [expr { $x - $left }] [expr { $left - $clearance }] $y] \
      [list [expr { $right - $x }] [expr { $right + $clearance }] $y] \
      [list [expr { $y - $bottom }] $x [expr { $bottom - $clearance }]] \
      [list [expr { $top - $y }] $x [expr { $top + $clearance }]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
  }
  if { [spares::place_cluster "reach_$round" $x $y [spares::um 6] 24] } {
    incr filled
  } else {
    lappend unreached [list $x $y]
    utl::warn FLW 1005 [format "no free sites for a spare cluster near %.1f %.1f um" \
      [spares::microns $x] [spares::microns $y]]
  }
}
lassign [spares::farthest $points [spares::centres]] distance x y
utl::info FLW 1006 [format "%d clusters added for reach; farthest core point %.1f um from a cluster, at %.1f %.1f um" \
  $filled [spares::microns $distance] [spares::microns $x] [spares::microns $y]]

global_connect

set total 0
set area 0
foreach master_name [lsort [dict keys $spares::counts]] {
  set count [dict get $spares::counts $master_name]
  set master [spares::master $master_name]
  incr total $count
  set area [expr { $area + $count * double([$master getWidth]) * [$master getHeight] }]
  utl::info FLW 1003 "spare $master_name: $count"
}
utl::info FLW 1004 [format "spares: %d clusters, %d on the grid and %d beside units or for reach, %d cells with the 8 opposite ties, %.1f um2, %.2f%% of the core" \
  [expr { $grid + [llength $units] / 2 + $filled }] $grid [expr { [llength $units] / 2 + $filled }] $total \
  [expr { $area / 1e6 }] [expr { 100.0 * $area / ([$core dx] * double([$core dy])) }]]
