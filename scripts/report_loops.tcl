# running-sum loops of reduce: each level-4 and level-5 accumulator, its adder and
# its restart/hold select, timed as a single-cycle register-to-register path at SS
# usage: LOOP_DEF=layout.def [LOOP_SPEF=slow.spef] [LOOP_PROPAGATED=1] [LOOP_SDC=func.sdc] openroad -exit -no_init scripts/report_loops.tcl
if { ![info exists ::env(LOOP_DEF)] || ![file readable $::env(LOOP_DEF)] } {
  puts "FAIL LOOP_DEF is not set to a readable file"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner views
foreach flavor {LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_*.lib*] {
    if { ![string match *FAKE* $file] } {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(LOOP_DEF)
set sdc [file join [file dirname [info script]] .. constraints mipgen_func.sdc]
if { [info exists ::env(LOOP_SDC)] } {
  set sdc $::env(LOOP_SDC)
}
read_sdc $sdc
if { [info exists ::env(LOOP_PROPAGATED)] && $::env(LOOP_PROPAGATED) } {
  set_propagated_clock [all_clocks]
}
if { [info exists ::env(LOOP_SPEF)] } {
  read_spef $::env(LOOP_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

puts "report_loops: layout $::env(LOOP_DEF)"
puts "report_loops: SS libraries, constraints $sdc with the timing derates they set, clocks [expr { [info exists ::env(LOOP_PROPAGATED)] && $::env(LOOP_PROPAGATED) ? "propagated" : "ideal" }], parasitics [expr { [info exists ::env(LOOP_SPEF)] ? $::env(LOOP_SPEF) : "estimated from placement" }]"

# the loops
set failures 0
set loops {
  {level-4 running sums} u_reduce.l4_sum_q
  {level-5 running sum}  u_reduce.l5_sum_q
}
foreach {title name} $loops {
  set registers [get_cells -quiet ${name}*]
  if { [llength $registers] == 0 } {
    puts "FAIL no register matches $name"
    incr failures
    continue
  }
  set worst ""
  set count 0
  set untimed {}
  set table {}
  foreach register $registers {
    set end_paths [find_timing_paths -to [get_pins -of_objects $register -filter "direction == input"] \
                     -from $registers -path_delay max]
    # a loop with no path back to itself has been cut by an exception or a constant
    if { [llength $end_paths] == 0 } {
      lappend untimed [get_full_name $register]
      continue
    }
    set register_worst ""
    foreach end_path $end_paths {
      incr count
      set slack [get_property $end_path slack]
      if { $register_worst eq "" || $slack < $register_worst } {
        set register_worst $slack
      }
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set worst_register [get_full_name $register]
      }
    }
    lappend table [list [get_full_name $register] $register_worst]
  }
  if { [llength $untimed] } {
    puts "FAIL $title: [llength $untimed] registers have no timed path from the loop, [lrange $untimed 0 3]"
    incr failures
  }
  if { $worst eq "" } {
    puts "FAIL $title: no loop path is timed"
    incr failures
    continue
  }
  # every loop, as its accumulator register bit, with its worst single-cycle slack
  foreach entry [lsort -real -index 1 $table] {
    puts [format "loop %-48s %8.1f ps" {*}$entry]
  }
  puts [format "%-24s %4d registers, worst slack %.1f ps at %s" $title [llength $registers] $worst $worst_register]
  if { $worst < 0 } {
    puts "FAIL $title miss by [expr {-$worst}] ps"
    incr failures
  }
  report_checks -from $registers -to [get_cells $worst_register] -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}

# no exception may touch a loop: every exception of the functional constraints is
# listed, and none may name reduce
set stream [open $sdc]
set lines [split [read $stream] "\n"]
close $stream
foreach line $lines {
  if { [regexp {^\s*set_(false_path|multicycle_path|max_delay|min_delay|disable_timing|case_analysis)} $line] } {
    puts "exception: $line"
    if { [regexp {reduce|_sum_q} $line] } {
      puts "FAIL an exception names a running sum"
      incr failures
    }
  }
}

if { $failures } {
  puts "report_loops: $failures failed"
  exit 1
}
puts "report_loops: no exception names a running sum, and every loop register has a timed path"
puts "report_loops: every running-sum loop meets setup as a single-cycle path"
