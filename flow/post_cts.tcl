set block [ord::get_db_block]
set lead [expr { $::env(MIPGEN_MACRO_CLOCK_LEAD) }]

# clock arrival at a pin, latest at the slow corner
proc arrival { pin_name } {
  set pin [get_pins $pin_name]
  set value [get_property $pin arrival_max_rise]
  if { $value eq "" || $value eq "INF" || $value eq "-INF" } {
    return ""
  }
  return $value
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean arrival at the registers, and the tree nets that drive them
set sum 0.0
set count 0
foreach inst [$block getInsts] {
  if { [regexp {^SDFH} [[$inst getMaster] getName]] } {
    set value [arrival "[$inst getName]/CLK"]
    if { $value ne "" } {
      set sum [expr { $sum + $value }]
      incr count
    }
  }
}
if { $count == 0 } {
  utl::error FLW 963 "no clock arrivals at the registers"
}
set mean [expr { $sum / $count }]

# hang each memory on the tree buffer output whose arrival is closest to the
# mean less the lead, among buffers of its own root net
foreach entry $::mipgen_macro_clocks {
  lassign $entry inst_name root_name
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set target [expr { $mean - $lead }]
  set best ""
  set best_value ""
  set best_cost 1e30
  foreach tree_inst [$block getInsts] {
    set master [[$tree_inst getMaster] getName]
    if { ![regexp {^(BUF|CKBUF|HB)} $master] || ![string match *clk* [$tree_inst getName]] } {
      continue
    }
    set output [$tree_inst findITerm Y]
    set net [$output getNet]
    if { $net eq "NULL" } {
      continue
    }
    set value [arrival "[$tree_inst getName]/Y"]
    if { $value eq "" } {
      continue
    }
    set tree_box [$tree_inst getBBox]
    set distance [expr { abs([$tree_box xMin] - [$box xMin]) + abs([$tree_box yMin] - [$box yMin]) }]
    set cost [expr { abs($value - $target) + 0.002 * $distance }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $net
      set best_value $value
    }
  }
  if { $best eq "" } {
    set best [$block findNet $root_name]
  }
  [$inst findITerm clk] connect $best
  utl::info FLW 964 "$inst_name clocked from [$best getName], arrival $best_value against a target of $target"
}
utl::info FLW 965 [format "mean register clock arrival %.1f" $mean]

# constraints again, now with the tree built, then repair at both corners
set ::clock_tree_built 1
source $::env(MIPGEN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
