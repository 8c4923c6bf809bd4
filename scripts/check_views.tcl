# the views in sta, one mode (VIEWS_CHECK_MODE) at a time: VIEWS_CHECK=sdc reads
# the mode's written constraints on the netlist, VIEWS_CHECK=flat saves flat
# slacks, and VIEWS_CHECK=models compares the mode's timing models with them
set views $::env(VIEWS_DIR)
set platform $::env(VIEWS_PLATFORM)
set corners $::env(VIEWS_CORNERS)
set reference_corner $::env(VIEWS_CHECK_CORNER)
set tolerance $::env(VIEWS_CHECK_TOLERANCE)
set mode $::env(VIEWS_CHECK_MODE)
set flat_table $views/work/flat_${mode}_$reference_corner.txt
# the ports compared: the streams in the functional mode, the chains in shift
set port_patterns [dict get {func {tile_* mip_*} shift {scan_in* scan_out*}} $mode]
set output_pattern [dict get {func mip_* shift scan_out*} $mode]
set input_pattern [dict get {func tile_* shift scan_in*} $mode]

# {max_slack max_time min_slack min_time}: at an output the arrival, at an
# input the latest and the earliest arrival that the port allows; - where
# nothing is timed
proc port_times {port args} {
  set times {}
  foreach delay {max min} {
    if {[get_property $port direction] eq "output"} {
      set ends [find_timing_paths -to $port -path_delay $delay {*}$args]
    } else {
      set ends [find_timing_paths -from $port -path_delay $delay {*}$args]
    }
    if {![llength $ends]} {
      lappend times - -
      continue
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0 1]
    set slack [get_property $worst slack]
    set points [get_property $worst points]
    if {[get_property $port direction] eq "output"} {
      set time [get_property [lindex $points end] arrival]
    } elseif {$delay eq "max"} {
      set time [expr {[get_property [lindex $points 0] arrival] + $slack}]
    } else {
      set time [expr {[get_property [lindex $points 0] arrival] - $slack}]
    }
    lappend times $slack $time
  }
  return $times
}

proc stream_ports {} {
  global port_patterns
  lsort -dictionary [lmap port [get_ports $port_patterns] { get_full_name $port }]
}

# the written constraints name only objects of the netlist
if {$::env(VIEWS_CHECK) eq "sdc"} {
  set corner $::env(VIEWS_SDC_CORNER)
  source [file join [file dirname [info script]] .. flow views_libraries.tcl]
  read_verilog $views/mipgen.v
  link_design mipgen
  sta::redirect_string_begin
  set failed [catch { read_sdc $views/mipgen_$mode.sdc } result]
  set messages [sta::redirect_string_end]
  read_spef $views/mipgen_$corner.spef
  set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  if {$failed} {
    lappend problems $result
  }
  foreach problem $problems {
    puts "check_views: FAIL $problem"
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  if {[llength $problems]} {
    exit 1
  }
  puts "check_views: mipgen_$mode.sdc reads cleanly on the netlist"
  exit 0
}

# Port delays count from the clock edge at the port here, not from a reference
# register, because the model has no registers to refer to.
set ::clock_tree_built 0

if {$::env(VIEWS_CHECK) eq "flat"} {
  set corner $reference_corner
  source [file join [file dirname [info script]] .. flow views_libraries.tcl]
  read_verilog $views/mipgen.v
  link_design mipgen
  source $views/work/mipgen_${mode}_model.sdc
  # OpenSTA passes no clock edge through an ICG cell whose SE is held at 1, so
  # with scan_en held at its port every register behind a clock gate would go
  # untimed in shift. The flat reference holds SE at 1 on the scan flops alone
  # and leaves the clock gates' SE free, which times the chains as the cells
  # behave: a gate with SE at 1 passes every edge.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set held 0
    foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
      set_case_analysis 1 [get_pins [get_full_name $cell]/SE]
      incr held
    }
    if {!$held} {
      puts "check_views: FAIL no scan flop found to hold SE at 1"
      exit 1
    }
    puts "check_views: shift reference holds SE at 1 on $held scan flops, clock gates free"
  }
  if {[scan $::env(VIEWS_STAGE) %d] >= 4} {
    set_propagated_clock [all_clocks]
  }
  read_spef $views/mipgen_$corner.spef

  set channel [open $flat_table w]
  foreach name [stream_ports] {
    puts $channel [list $name {*}[port_times [get_ports $name]]]
  }
  close $channel
  puts "check_views: $mode flat slacks of [llength [stream_ports]] ports at $corner in $flat_table"
  exit 0
}

# every corner's model, read as sta reads a block
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/mipgen_${mode}_$corner.lib
  if {![llength [get_lib_cells -quiet mipgen_${mode}_$corner/mipgen]]} {
    puts "check_views: FAIL mipgen_${mode}_$corner.lib has no cell mipgen"
    exit 1
  }
}

# a wrapper with the netlist's ports
set channel [open $views/mipgen.v]
set declarations {}
set names {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[llength $names] && ![regexp {^\s*$} $line]} {
    break
  }
}
close $channel
set wrapper $views/work/mipgen_wrapper.v
set channel [open $wrapper w]
puts $channel "module mipgen_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  mipgen block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design mipgen_wrapper

set failures 0
set bits [llength [get_ports *]]
foreach corner $corners {
  set pins [llength [lmap pin [get_lib_pins mipgen_${mode}_$corner/mipgen/*] { if {[$pin is_bus]} continue; set pin }]]
  if {$pins != $bits} {
    puts "check_views: FAIL mipgen_${mode}_$corner.lib has $pins pins, the netlist $bits ports"
    incr failures
  }
}
if {[llength [get_pins block/*]] != $bits} {
  puts "check_views: FAIL the model links [llength [get_pins block/*]] of the $bits ports"
  incr failures
}

# The models' delay arcs carry no derate, which the constraints apply as to any
# cell, while their setup and hold arcs carry it already. Clock-to-output counts
# from the block's registers, and a propagated clock adds the tree inside.
source $views/work/mipgen_${mode}_model.sdc
if {[scan $::env(VIEWS_STAGE) %d] >= 4} {
  set_propagated_clock [all_clocks]
}

# the reference corner against flat timing
set channel [open $flat_table]
set flat [dict create]
while {[gets $channel line] >= 0} {
  dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $channel
if {[dict size $flat] != [llength [stream_ports]]} {
  puts "check_views: FAIL $flat_table has [dict size $flat] ports, the wrapper [llength [stream_ports]]"
  incr failures
}

set model [dict create]
foreach corner $corners {
  foreach name [stream_ports] {
    dict set model $corner $name [port_times [get_ports $name] -corner $corner]
  }
}

set largest {max 0.0 min 0.0}
set compared 0
foreach name [stream_ports] {
  if {![dict exists $flat $name]} {
    continue
  }
  lassign [dict get $flat $name] flat_max - flat_min -
  lassign [dict get $model $reference_corner $name] model_max - model_min -
  foreach side {max min} flat_slack [list $flat_max $flat_min] model_slack [list $model_max $model_min] {
    if {$flat_slack eq "-" && $model_slack eq "-"} {
      continue
    }
    if {$flat_slack eq "-" || $model_slack eq "-"} {
      puts "check_views: FAIL $name $side is timed only in [expr {$flat_slack eq "-" ? "the model" : "flat"}]"
      incr failures
      continue
    }
    incr compared
    set difference [expr {$model_slack - $flat_slack}]
    if {abs($difference) > abs([dict get $largest $side])} {
      dict set largest $side $difference
    }
    if {abs($difference) > $tolerance} {
      puts [format "check_views: FAIL %s %s slack %.1f in the model, %.1f flat" $name $side $model_slack $flat_slack]
      incr failures
    }
  }
}
if {!$compared} {
  puts "check_views: FAIL no port was compared"
  incr failures
}
puts [format "check_views: %s, %d slacks at %s compared, largest difference %+.1f ps setup, %+.1f ps hold (limit %s)" \
  $mode $compared $reference_corner [dict get $largest max] [dict get $largest min] $tolerance]

# clock-to-output from slow to fast, corners listed slow first
foreach name [stream_ports] {
  if {[get_property [get_ports $name] direction] ne "output"} {
    continue
  }
  foreach side {1 3} {
    set times [lmap corner $corners { lindex [dict get $model $corner $name] $side }]
    if {"-" in $times} {
      continue
    }
    if {[lsort -real -decreasing $times] ne $times || [llength [lsort -unique $times]] != [llength $times]} {
      puts "check_views: FAIL $name clock-to-output [join [lmap time $times { format %.1f $time }] {, }] ps at [join $corners {, }]"
      incr failures
    }
  }
}

# the slowest mip output and the tightest tile input
proc worst_port {table pattern direction index order} {
  set found {}
  dict for {name times} $table {
    if {[string match $pattern $name] && [get_property [get_ports $name] direction] eq $direction
        && [lindex $times $index] ne "-"} {
      lappend found [list $name [lindex $times $index]]
    }
  }
  lindex [lsort -real $order -index 1 $found] 0 0
}
set output [worst_port $flat $output_pattern output 1 -decreasing]
set input [worst_port $flat $input_pattern input 0 -increasing]
foreach {name label} [list $output "clock-to-output" $input "latest arrival"] {
  lassign [dict get $flat $name] slack time
  puts [format "check_views: %s %s %s, flat %s %.1f ps (slack %.1f)" $mode $name $reference_corner $label $time $slack]
  foreach corner $corners {
    lassign [dict get $model $corner $name] slack time
    puts [format "check_views: %s %s %s, model %s %.1f ps (slack %.1f)" $mode $name $corner $label $time $slack]
  }
}
report_checks -to [get_ports $output] -corner $reference_corner -digits 1
report_checks -from [get_ports $input] -corner $reference_corner -digits 1

if {$failures} {
  puts "check_views: FAIL, $mode, $failures problem(s)"
  exit 1
}
puts "check_views: $mode pass"
