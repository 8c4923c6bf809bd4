# outline, utilization, clock skew and insertion delay of a layout at SS
# usage: CHECK_DEF=final.def CHECK_NETLIST=mipgen.v [CHECK_SPEF=slow.spef] CHECK_SDC=func.sdc
#   [CHECK_UTILIZATION_MAX=0.62] [CHECK_MEAN_ARRIVAL_MAX=ps] openroad -exit -no_init scripts/check_clock_tree.tcl
set failures 0

foreach name {CHECK_DEF CHECK_NETLIST CHECK_SDC} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    puts "FAIL $name is not set to a readable file"
    exit 1
  }
}
set spef ""
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" } {
  set spef $::env(CHECK_SPEF)
  if { ![file readable $spef] } {
    puts "FAIL CHECK_SPEF $spef is not readable"
    exit 1
  }
}
# limits of a level that replace or add to mipgen's
set limits {}
foreach name {CHECK_UTILIZATION_MAX CHECK_MEAN_ARRIVAL_MAX CHECK_DIE_AREA_MAX} {
  dict set limits $name ""
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    if { ![string is double -strict $::env($name)] } {
      puts "FAIL $name '$::env($name)' is not a number"
      exit 1
    }
    dict set limits $name $::env($name)
  }
}

# libraries at SS and layout
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_64x256.lef
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of { master } {
  global dbu
  expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }
}

# utilization as planned: the synthesized cells with every plain flop at the
# area of its scan replacement, and the macros, over the core of this layout
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
set cell_area 0.0
set macro_area 0.0
set unknown {}
set netlist [open $::env(CHECK_NETLIST)]
foreach line [split [read $netlist] "\n"] {
  if { ![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $line -> master_name instance] } {
    continue
  }
  if { $master_name in {module input output wire inout assign} } {
    continue
  }
  regsub {^DFFHQN(x[123]_ASAP7_75t_\w+)$} $master_name {SDFH\1} master_name
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    dict incr unknown $master_name
  } elseif { [$master isBlock] } {
    set macro_area [expr { $macro_area + [area_of $master] }]
  } else {
    set cell_area [expr { $cell_area + [area_of $master] }]
  }
}
close $netlist
if { [dict size $unknown] || $cell_area == 0 } {
  puts "FAIL synthesized netlist has cells unknown to the LEFs: [dict keys $unknown]"
  incr failures
}
set utilization [expr { ($cell_area + $macro_area) / $core_area }]
set utilization_max [dict get $limits CHECK_UTILIZATION_MAX]
if { $utilization_max eq "" } {
  set line [format "utilization %.2f%%, planned 54%% within 0.5 (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr { 100 * $utilization }] $cell_area $macro_area $core_area]
  set met [expr { abs($utilization - 0.54) <= 0.005 }]
} else {
  set line [format "utilization %.2f%%, at most %g%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr { 100 * $utilization }] [expr { 100 * $utilization_max }] $cell_area $macro_area $core_area]
  set met [expr { $utilization <= $utilization_max }]
}
if { $met } {
  puts "ok   $line"
} else {
  puts "FAIL $line"
  incr failures
}

# outline: the top reserves a 1.6:1 slot and floorplans the block by its die, so
# the die, margins included, must be 1.6:1 within one site's width, and within
# the outline goal of the specification
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set die_width [$die dx]
set die_height [$die dy]
set die_area [expr { double($die_width) * $die_height / ($dbu * $dbu) }]
set die_area_max 31813.0
if { [dict get $limits CHECK_DIE_AREA_MAX] ne "" } {
  set die_area_max [dict get $limits CHECK_DIE_AREA_MAX]
}
set line [format "die %.3f x %.3f um, aspect %.4f, %.1f um2; 1.6:1 within one site (%.3f um) and at most %.0f um2" \
  [expr { double($die_width) / $dbu }] [expr { double($die_height) / $dbu }] \
  [expr { double($die_width) / $die_height }] $die_area [expr { double($site_width) / $dbu }] $die_area_max]
if { abs($die_width - 1.6 * $die_height) <= $site_width && $die_area <= $die_area_max } {
  puts "ok   $line"
} else {
  puts "FAIL $line"
  incr failures
}

# the same with the cells as built, tree and repair buffers included; not judged
set built_area 0.0
set built_macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set built_macros [expr { $built_macros + [area_of $master] }]
  } elseif { ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    set built_area [expr { $built_area + [area_of $master] }]
  }
}
puts [format "info utilization as built %.2f%% (cells %.1f um2 without fill, tap and decap cells)" \
  [expr { 100 * ($built_area + $built_macros) / $core_area }] $built_area]

# timing at SS with propagated clocks
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if { $spef ne "" } {
  read_spef $spef
  puts "info parasitics from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "info no SPEF given: parasitics estimated from placement"
}

# registers that time against the west and east ports
set port_registers {}
set ends [get_fanout -from [get_ports {tile_* mip_*} -filter "direction == input"] -endpoints_only -flat]
set starts [get_fanin -to [get_ports {tile_* mip_*} -filter "direction == output"] -startpoints_only -flat]
foreach pin [concat $ends $starts] {
  if { ![catch { get_cells -of_objects $pin } cell] && [llength $cell] } {
    dict set port_registers [get_full_name $cell] 1
  }
}

# clock arrival at every register, late, mean over the clock's registers
foreach clock {clk_core pclk} {
  set pins [all_registers -clock $clock -clock_pins -edge_triggered]
  if { [llength $pins] == 0 } {
    puts "FAIL no registers on $clock"
    incr failures
    continue
  }
  set port_net [[[$block findBTerm $clock] getNet] getName]
  set on_port 0
  set late {}
  set early_min 1e30
  set macro_pins {}
  foreach pin $pins {
    # the SRAM clock pins lead on purpose and are reported apart
    set master [$db findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if { $master ne "NULL" && [$master isBlock] } {
      lappend macro_pins $pin
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { ![string is double -strict $arrival] || ![string is double -strict $early] } {
      puts "FAIL no clock arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    lappend late [list [get_full_name $pin] $arrival]
    set early_min [expr { min($early_min, $early) }]
    if { [get_full_name [get_nets -of_objects $pin]] eq $port_net } {
      incr on_port
    }
  }
  if { [llength $late] == 0 } {
    puts "FAIL no clock arrival at any register of $clock"
    incr failures
    continue
  }
  set late [lsort -real -index 1 $late]
  set sum 0.0
  foreach item $late {
    set sum [expr { $sum + [lindex $item 1] }]
  }
  set mean [expr { $sum / [llength $late] }]
  lassign [lindex $late 0] first_pin first
  lassign [lindex $late end] last_pin last
  puts [format "info %s: %d registers, insertion %.1f ps early to %.1f ps late, mean %.1f ps, skew %.1f ps" \
    $clock [llength $late] $early_min $last $mean [expr { $last - $first }]]
  puts [format "info %s: earliest %s, latest %s" $clock $first_pin $last_pin]
  if { [llength $macro_pins] } {
    set sum 0.0
    foreach pin $macro_pins {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    }
    puts [format "info %s: %d SRAM clock pins, %+.1f ps from the register mean on average" \
      $clock [llength $macro_pins] [expr { $sum / [llength $macro_pins] - $mean }]]
  }
  if { $on_port } {
    puts "info $clock: $on_port registers sit on the port net, with no clock tree above them"
  }

  # mean arrival held to a level's limit
  set mean_max [dict get $limits CHECK_MEAN_ARRIVAL_MAX]
  if { $clock eq "clk_core" && $mean_max ne "" } {
    set line [format "clk_core mean arrival %.1f ps at %d registers, limit %.1f ps" $mean [llength $late] $mean_max]
    if { $mean <= $mean_max } {
      puts "ok   $line"
    } else {
      puts "FAIL $line"
      incr failures
    }
  }

  # port registers on the west and east edges within 30 ps of the mean
  if { $clock ne "clk_core" } {
    continue
  }
  set count 0
  set worst 0.0
  set worst_pin ""
  foreach item $late {
    lassign $item pin arrival
    if { ![dict exists $port_registers [regsub {/[^/]+$} $pin {}]] } {
      continue
    }
    incr count
    if { abs($arrival - $mean) > abs($worst) } {
      set worst [expr { $arrival - $mean }]
      set worst_pin $pin
    }
  }
  set line [format "clk_core port registers: %d, farthest %+.1f ps from the mean (%s), limit 30 ps" \
    $count $worst $worst_pin]
  if { $count == 0 } {
    puts "FAIL no port registers found on clk_core"
    incr failures
  } elseif { abs($worst) <= 30.0 } {
    puts "ok   $line"
  } else {
    puts "FAIL $line"
    incr failures
  }
}

if { $failures } {
  puts "check_clock_tree: $failures failed"
  exit 1
}
puts "check_clock_tree: passed"
