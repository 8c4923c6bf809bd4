source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
source $::env(MIPGEN_ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# fill is placed again at the end
remove_fillers

set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
}
set handle [open $results/eco_released.txt w]
puts $handle [join [dict keys $released] \n]
close $handle

# the layout keeps a register's bit brackets escaped, as its netlist reader
# gave them, so new registers are named the same way
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc new_inst { master_name name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 1001 "no cell $master_name for $name"
  }
  return [odb::dbInst_create [ord::get_db_block] $master [db_name $name]]
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 1002 "the released layout has no instance $name"
  }
  return $inst
}

proc connect_pins { net pins } {
  foreach item $pins {
    lassign $item name pin
    set iterm [[find_inst $name] findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error FLW 1003 "no pin $pin on $name"
    }
    $iterm connect $net
  }
}

# new cells and registers
foreach item $eco_cells {
  lassign $item name master
  new_inst $master $name
}
foreach item $eco_registers {
  lassign $item name master sibling
  new_inst $master $name
}

# nets inside the cones
set touched {}
foreach item $eco_nets {
  lassign $item name pins
  set net [odb::dbNet_create $block $name]
  connect_pins $net $pins
  dict set touched $name 1
}

# cone inputs from released registers and ports; an input port's own buffer
# is stepped over, so the port keeps one load
foreach item $eco_boundary {
  lassign $item source pins
  lassign $source kind name pin
  switch $kind {
    reg {
      set iterm [[find_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "eco1_[regsub -all {\W} $name _]_$pin"]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if { $bterm eq "NULL" } {
        utl::error FLW 1004 "no port $name"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if { [llength $loads] == 1 } {
        set buffer [[lindex $loads 0] getInst]
        if { [regexp {^BUF} [[$buffer getMaster] getName]] } {
          set net [[$buffer findITerm Y] getNet]
        }
      }
    }
    default {
      utl::error FLW 1005 "cone input $source is neither a register nor a port"
    }
  }
  connect_pins $net $pins
  dict set touched [$net getName] 1
}

# changed registers take their new next state
set old_nets {}
foreach item $eco_changed {
  lassign $item name net_name
  set iterm [[find_inst $name] findITerm D]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}

# sweep what fed only the old next states
set removed {}
set queue $old_nets
while { [llength $queue] > 0 } {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
    dict set touched $name 1
    continue
  }
  if { $driver eq "NULL" } {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if { [regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|fakeram)} [[$inst getMaster] getName]] } {
    dict set touched $name 1
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net } {
      set busy 1
    }
  }
  if { $busy } {
    dict set touched $name 1
    continue
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if { $input_net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    $iterm disconnect
    if { ![$iterm isOutputSignal] } {
      lappend queue [$input_net getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
utl::info FLW 1006 "[llength $removed] cells swept with the old next states"
set handle [open $results/eco_removed.txt w]
puts $handle [join $removed \n]
close $handle

# New registers take their sibling's gated clock leaf and scan enable, and enter
# the sibling's chain just ahead of it. A flop on the nearest leaf buffer would
# lose its clock gate.
foreach item $eco_registers {
  lassign $item name master sibling_name
  set inst [find_inst $name]
  set sibling [find_inst $sibling_name]
  foreach pin {CLK SE} {
    set net [[$sibling findITerm $pin] getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch $held
    dict set touched [$net getName] 1
  }
  set sibling_in [$sibling findITerm SI]
  set chain_net [$sibling_in getNet]
  [$inst findITerm SI] connect $chain_net
  $sibling_in disconnect
  $sibling_in connect [[$inst findITerm QN] getNet]
  dict set touched [$chain_net getName] 1

  set location [$sibling getLocation]
  $inst setOrient [$sibling getOrient]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

# cone cells start at the mean of their neighbours; on a released net only its
# driver counts, since a wide net would pull every cell to the die's middle
proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

set cone_cells [lmap item $eco_cells { find_inst [lindex $item 0] }]
set placed {}
for { set round 0 } { $round < 20 } { incr round } {
  foreach inst $cone_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set internal [string match eco1_net_* [$net getName]]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst } {
          continue
        }
        if { !$internal && !([$other isOutputSignal] || [$iterm isOutputSignal]) } {
          continue
        }
        if { [$other_inst getPlacementStatus] eq "NONE" && ![dict exists $placed [$other_inst getName]] } {
          continue
        }
        lassign [centre $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if { [dict size $placed] != [llength $cone_cells] } {
  utl::error FLW 1007 "[expr { [llength $cone_cells] - [dict size $placed] }] cone cells have no placed neighbour"
}

# legalize the new cells alone
foreach inst [$block getInsts] {
  if { [dict exists $released [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $released $name] } {
    $inst setPlacementStatus [dict get $released $name]
  }
}
check_placement -verbose
global_connect

set handle [open $results/eco_touched.txt w]
puts $handle [join [dict keys $touched] \n]
close $handle
utl::info FLW 1008 "[llength $eco_cells] cone cells and [llength $eco_registers] registers added,\
  [llength $eco_changed] registers changed, [dict size $touched] nets touched"

write_db $results/eco_1_edit.odb
