# arguments
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 8

# slow-corner libraries, first flavor first because it sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavors {LVT SLVT}
if {[info exists ::env(SYNTH_FLAVORS)]} {
  set flavors $::env(SYNTH_FLAVORS)
}
foreach flavor $flavors {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
}

# the SRAMs stay black boxes with their typical timing
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# cells kept out of the netlist
# DFFHQx4 has no scan twin, and scan flops come only from the scan step
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF*}

# registers as written, so that register-by-register checks can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n presetn}

read_rtl -top mipgen {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file
synthesize -stages $out_dir/stages

write_netlist $out_dir/mipgen.v

# reports
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_check_types -violators > $out_dir/limits.txt

# cell counts by threshold flavor and kind, and flops by top-level instance
# only registers keep their instance path in the flat netlist, so logic is not split by unit
set counts [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set module [lindex [split [get_full_name $cell] .] 0]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
    set flavor macro
  }
  if {![string match u_* $module]} {
    set module top
  }
  set kind logic
  if {[regexp {^(DFF|SDF)} $master]} {
    set kind flop
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set kind buffer
  } elseif {[regexp {^(INV|CKINV)} $master]} {
    set kind inverter
  } elseif {[string match TIE* $master]} {
    set kind tie
  } elseif {[string match ICG* $master]} {
    set kind clock_gate
  } elseif {$flavor eq "macro"} {
    set kind macro
  }
  dict incr counts "all"
  dict incr counts "flavor $flavor"
  dict incr counts "kind $kind"
  if {$kind eq "flop"} {
    dict incr counts "flops in $module"
  }
}

set report [open $out_dir/counts.txt w]
set total [dict get $counts all]
set others [expr {$total - [dict get $counts "kind macro"]}]
puts $report [format "%-24s %8d" cells $total]
puts $report [format "%-24s %8d" "standard cells" $others]
foreach kind {buffer tie} {
  if {[dict exists $counts "kind $kind"]} {
    set others [expr {$others - [dict get $counts "kind $kind"]}]
  }
}
puts $report [format "%-24s %8d" "logic cells" $others]
foreach key [lsort [dict keys $counts]] {
  if {$key eq "all"} continue
  set count [dict get $counts $key]
  puts $report [format "%-24s %8d %6.1f%%" $key $count [expr {100.0 * $count / $total}]]
}
close $report
