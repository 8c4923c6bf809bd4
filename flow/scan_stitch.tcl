set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# clock domain of a net: the port reached back through buffers, inverters and clock gates
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc through_cell { inst } {
  set master [[$inst getMaster] getName]
  if { [regexp {^ICG} $master] } {
    return [[$inst findITerm CLK] getNet]
  }
  if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        return [$iterm getNet]
      }
    }
  }
  return NULL
}

proc root_port { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set net [through_cell [$driver getInst]]
  }
  return ""
}

# the flop that drives a net, through buffers and inverters
proc source_flop { net } {
  for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [through_cell $inst]
  }
  return NULL
}

# scan flops by domain
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^SDFH} $master] } {
    continue
  }
  set domain [root_port [[$inst findITerm CLK] getNet]]
  if { $domain ni {clk_core pclk} } {
    utl::error FLW 951 "scan flop [$inst getName] is clocked from '$domain'"
  }
  dict set domain_of [$inst getName] $domain
  dict lappend flops $domain $inst
  set vt [regsub {^SDFHx\d_ASAP7_75t_} $master {}]
}

# a synchronizer's first stage takes its data from a flop of the other clock
set first_stage {}
foreach domain {clk_core pclk} {
  foreach inst [dict get $flops $domain] {
    set source [source_flop [[$inst findITerm D] getNet]]
    if { $source ne "NULL" && [dict exists $domain_of [$source getName]] &&
         [dict get $domain_of [$source getName]] ne $domain } {
      dict set first_stage [$inst getName] 1
    }
  }
}
utl::info FLW 952 "[dict size $first_stage] synchronizer first stages"

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# up one half of a strip and down the other, in 2 um bands walked back and forth,
# so both chain ends lie at the strip's south end
proc order_strip { insts } {
  set band 2000
  set points {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr { [llength $points] / 2 }]
  set up {}
  foreach point [lrange $points 0 [expr { $half - 1 }]] {
    lassign $point inst x y
    set row [expr { $y / $band }]
    lappend up [list $inst $row [expr { $row % 2 ? -$x : $x }]]
  }
  set down {}
  foreach point [lrange $points $half end] {
    lassign $point inst x y
    set row [expr { $y / $band }]
    lappend down [list $inst [expr { -$row }] [expr { $row % 2 ? $x : -$x }]]
  }
  set order {}
  foreach part [list $up $down] {
    foreach point [lsort -integer -index 1 [lsort -integer -index 2 $part]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# chains 0 to 15 in strips of equal count from west to east, chain 16 on pclk
set core_flops [lsort -integer -index 1 [lmap inst [dict get $flops clk_core] {
  list $inst [lindex [centre $inst] 0]
}]]
set chains {}
set count [llength $core_flops]
set chain_count $::env(MIPGEN_CORE_CHAINS)
for { set i 0 } { $i < $chain_count } { incr i } {
  set first [expr { $i * $count / $chain_count }]
  set last [expr { ($i + 1) * $count / $chain_count - 1 }]
  lappend chains [order_strip [lmap item [lrange $core_flops $first $last] { lindex $item 0 }]]
}
lappend chains [order_strip [dict get $flops pclk]]

proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc add_cell { master name x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# stitch
set ties {}
for { set i 0 } { $i < [llength $chains] } { incr i } {
  set chain [lindex $chains $i]

  # never end on a synchronizer's first stage
  set last [expr { [llength $chain] - 1 }]
  for { set j $last } { $j >= 0 && [dict exists $first_stage [[lindex $chain $j] getName]] } { incr j -1 } {}
  if { $j < 0 } {
    utl::error FLW 953 "chain $i holds only synchronizer first stages"
  }
  if { $j != $last } {
    set chain [lreplace $chain $j $j]
    lappend chain [lindex [lindex $chains $i] $j]
  }

  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in_$i"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [net_of [$inst findITerm QN] "[$inst getName]_qn"]
  }

  # the netlist ties the port low; a buffer from the last flop takes its place
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  set port_net [$scan_out getNet]
  if { $port_net ne "NULL" } {
    foreach iterm [$port_net getITerms] {
      if { [regexp {^TIE} [[[$iterm getInst] getMaster] getName]] } {
        dict set ties [[$iterm getInst] getName] [$iterm getInst]
      }
    }
    $scan_out disconnect
  }
  set port_net [odb::dbNet_create $block "scan_out_$i"]
  $scan_out connect $port_net
  lassign [centre [lindex $chain end]] x y
  set buffer [add_cell BUFx2_ASAP7_75t_$vt "scan_out_buffer_$i" $x $y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setDoNotTouch 1
  utl::info FLW 954 "chain $i: [llength $chain] flops, [dict get $domain_of [[lindex $chain 0] getName]]"
}

# a tie left without loads goes with its net, which still has the port's name;
# supply pins don't count as loads
foreach inst [dict values $ties] {
  set loads 0
  set signal_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    lappend signal_nets $net
    if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
      incr loads
    }
  }
  if { $loads == 0 } {
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    foreach net $signal_nets {
      if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  } else {
    utl::warn FLW 956 "tie [$inst getName] beside a scan output still has other loads"
  }
}

# scan_en tree: a buffer for each 6 um tile of flops, one for each 8 x 8 tiles,
# and one at the port; the leaves are kept as built and repair may buffer the
# long nets above them. Nets and cells never share a name, which a netlist
# reader would take as one object declared twice.
set tile [expr { 6 * $dbu }]
set leaves {}
foreach inst [concat {*}[dict values $flops]] {
  lassign [centre $inst] x y
  dict lappend leaves "[expr { $x / $tile }] [expr { $y / $tile }]" $inst
}
set scan_en [$block findBTerm scan_en]
set root_net [$scan_en getNet]
if { $root_net eq "NULL" } {
  set root_net [odb::dbNet_create $block scan_en]
  $scan_en connect $root_net
}
set port_box [lindex [[lindex [$scan_en getBPins] 0] getBoxes] 0]
set root [add_cell BUFx12f_ASAP7_75t_$vt scan_en_root [$port_box xMin] [$core yMin]]
[$root findITerm A] connect $root_net
set trunk [odb::dbNet_create $block scan_en_trunk]
[$root findITerm Y] connect $trunk

set groups {}
foreach key [dict keys $leaves] {
  lassign $key column row
  dict lappend groups "[expr { $column / 8 }] [expr { $row / 8 }]" $key
}
set leaf_count 0
foreach group [dict keys $groups] {
  set sum_x 0
  set sum_y 0
  set leaf_cells {}
  foreach key [dict get $groups $group] {
    set members [dict get $leaves $key]
    set cx 0
    set cy 0
    foreach inst $members {
      lassign [centre $inst] x y
      incr cx $x
      incr cy $y
    }
    set cx [expr { $cx / [llength $members] }]
    set cy [expr { $cy / [llength $members] }]
    set leaf [add_cell BUFx4_ASAP7_75t_$vt "scan_en_leaf_$leaf_count" $cx $cy]
    set leaf_net [odb::dbNet_create $block "scan_en_leaf_net_$leaf_count"]
    [$leaf findITerm Y] connect $leaf_net
    foreach inst $members {
      [$inst findITerm SE] connect $leaf_net
    }
    $leaf_net setDoNotTouch 1
    lappend leaf_cells $leaf
    incr sum_x $cx
    incr sum_y $cy
    incr leaf_count
  }
  set gx [expr { $sum_x / [llength $leaf_cells] }]
  set gy [expr { $sum_y / [llength $leaf_cells] }]
  set branch [add_cell BUFx8_ASAP7_75t_$vt "scan_en_branch_[join $group _]" $gx $gy]
  [$branch findITerm A] connect $trunk
  set branch_net [odb::dbNet_create $block "scan_en_branch_net_[join $group _]"]
  [$branch findITerm Y] connect $branch_net
  foreach leaf $leaf_cells {
    [$leaf findITerm A] connect $branch_net
    $leaf setDoNotTouch 1
  }

}
utl::info FLW 955 "scan_en tree: [dict size $groups] branches, $leaf_count leaves"

global_connect
