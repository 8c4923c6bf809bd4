set block [ord::get_db_block]
set lead $::env(MIPGEN_MACRO_CLOCK_LEAD)

# latest clock arrival at a pin, at the slow corner
proc mipgen_arrival { pin_name } {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if { $value eq "" || $value eq "INF" || $value eq "-INF" } {
    return ""
  }
  return $value
}

proc mipgen_is_register { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^ICG} [$master getName]] } {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# registers that drive a memory's inputs, through at most a few levels of logic
proc mipgen_source_registers { inst clock_pin } {
  set found {}
  set seen {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $clock_pin && [$iterm getNet] ne "NULL" } {
      lappend frontier [$iterm getNet]
    }
  }
  for { set depth 0 } { $depth < 6 && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set driver [$iterm getInst]
        set name [$driver getName]
        if { [dict exists $seen $name] } {
          continue
        }
        dict set seen $name 1
        if { [mipgen_is_register $driver] } {
          dict set found $name $driver
        } elseif { ![[$driver getMaster] isBlock] } {
          foreach input [$driver getITerms] {
            if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

# buffered copies of a clock net: the nets that tree buffers drive from it,
# with no gate or inverter between
proc mipgen_tree_nets { root } {
  set nets [list $root]
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# distance from a point to the nearest pin of a net, in database units
proc mipgen_distance { net x y } {
  set distance 1e30
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr { min($distance, abs([$box xMin] - $x) + abs([$box yMin] - $y)) }]
  }
  return $distance
}

# the ungated tree nets on the way from the root to a register's clock pin
proc mipgen_clock_ancestors { iterm tree } {
  set found {}
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    if { [dict exists $tree [$net getName]] } {
      lappend found $net
    }
    set driver NULL
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|CKBUF)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $found
}

# tree nets ranked by a rough guess of the arrival at the memory behind them:
# the driver's arrival, the buffer and the wire from the closest pin
proc mipgen_rank_taps { nets target x y } {
  set ranked {}
  foreach net $nets {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      continue
    }
    set value [mipgen_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if { $value eq "" } {
      continue
    }
    set distance [mipgen_distance $net $x $y]
    set guess [expr { $value + 30.0 + 0.3 * $distance / 1000.0 }]
    lappend ranked [list [expr { abs($guess - $target) }] $net]
  }
  return [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# each memory clock pin gets a buffer of its own beside it, since the pin is a
# heavy load; the buffer hangs on the ungated tree net, among those that clock
# the registers driving the memory, that brings the memory the lead over them
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round(2.0 * $dbu) }]
set macro_buffers {}
foreach entry $::mipgen_macro_clocks {
  lassign $entry inst_name clock_pin root_name
  set inst [$block findInst $inst_name]
  set tree {}
  foreach net [mipgen_tree_nets [$block findNet $root_name]] {
    dict set tree [$net getName] $net
  }

  set sum 0.0
  set count 0
  set ancestors {}
  foreach source [mipgen_source_registers $inst $clock_pin] {
    foreach iterm [$source getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "CLOCK" } {
        continue
      }
      set value [mipgen_arrival "[$source getName]/[[$iterm getMTerm] getName]"]
      if { $value ne "" } {
        set sum [expr { $sum + $value }]
        incr count
      }
      foreach net [mipgen_clock_ancestors $iterm $tree] {
        dict set ancestors [$net getName] $net
      }
    }
  }
  if { $count == 0 || [dict size $ancestors] == 0 } {
    utl::error FLW 963 "no clocked registers on the tree of $root_name drive $inst_name"
  }
  set target [expr { $sum / $count - $lead }]

  set box [$inst getBBox]
  set pin_box [[$inst findITerm $clock_pin] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  if { $pin_x - [$box xMin] < [$box xMax] - $pin_x } {
    set buffer_x [expr { [$box xMin] - $halo - round(1.0 * $dbu) }]
  } else {
    set buffer_x [expr { [$box xMax] + $halo + round(0.5 * $dbu) }]
  }
  set candidates [lrange [mipgen_rank_taps [dict values $ancestors] $target $buffer_x $pin_y] 0 7]

  # a buffer of the tree's own threshold flavor
  set flavor ""
  foreach iterm [[lindex $candidates 0] getITerms] {
    if { [$iterm isOutputSignal] } {
      regexp {_ASAP7_75t_(\w+)$} [[[$iterm getInst] getMaster] getName] -> flavor
    }
  }
  set master [[ord::get_db] findMaster $::env(MIPGEN_MACRO_CLOCK_BUFFER)_ASAP7_75t_$flavor]
  if { $master eq "NULL" } {
    utl::error FLW 966 "no clock buffer $::env(MIPGEN_MACRO_CLOCK_BUFFER) of flavor '$flavor' for $inst_name"
  }
  set index [llength $macro_buffers]
  set branch [odb::dbNet_create $block "clknet_macro_$index"]
  $branch setSigType CLOCK
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
  $buffer setLocation $buffer_x [expr { $pin_y - [$master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $candidates 0]
  [$buffer findITerm Y] connect $branch
  [$inst findITerm $clock_pin] connect $branch
  lappend macro_buffers [list $inst_name $clock_pin $buffer $target $candidates]
}
detailed_placement
estimate_parasitics -placement

# the best ranked taps are each tried in turn, and the one whose arrival at the
# memory comes closest to the target is kept; a second round sees the loads
# that the other memories' buffers put on the taps
foreach entry [concat $macro_buffers $macro_buffers] {
  lassign $entry inst_name clock_pin buffer target candidates
  set input [$buffer findITerm A]
  set best ""
  set best_miss 1e30
  foreach tap $candidates {
    $input disconnect
    $input connect $tap
    estimate_parasitics -placement
    set miss [expr { abs([mipgen_arrival "$inst_name/$clock_pin"] - $target) }]
    if { $miss < $best_miss } {
      set best $tap
      set best_miss $miss
    }
  }
  $input disconnect
  $input connect $best
}
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry inst_name clock_pin buffer target
  utl::info FLW 964 [format "%s clocked from %s, arrival %.1f against %.1f" $inst_name \
    [[[$buffer findITerm A] getNet] getName] [mipgen_arrival "$inst_name/$clock_pin"] $target]
}

source $::env(MIPGEN_FLOW_DIR)/scan_order.tcl

# constraints again, now with the tree built, then repair at both corners
set ::clock_tree_built 1
source $::env(MIPGEN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
