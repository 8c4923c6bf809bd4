# static drop of the supply grid on the routed block
# run in the stock flow's environment, on its final results
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(MIPGEN_IR_CORNER)
set supply $::env(MIPGEN_IR_VOLTAGE)
set limit_pct $::env(MIPGEN_IR_LIMIT_PCT)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# libraries and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {VT {}} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner}_nldm_*.lib*] {
    read_liberty $lib
  }
}
foreach macro [list $::env(MIPGEN_PSUM_MACRO) $::env(MIPGEN_STAGE_MACRO)] {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $results/6_final.def
read_spef $results/6_final.spef
set ::clock_tree_built 1
source $::env(MIPGEN_SDC)
set_propagated_clock [all_clocks]

# the platform's wire resistances, and M8 and M9, which it leaves out
source $platform/setRC.tcl
source $::env(MIPGEN_FLOW_DIR)/final_rc.tcl

# logic at the default switching activity, each memory at its budget
report_power > $reports/ir_power.rpt
set block [ord::get_db_block]
set macro_power [dict create $::env(MIPGEN_PSUM_MACRO) $::env(MIPGEN_PSUM_POWER_MW) \
  $::env(MIPGEN_STAGE_MACRO) $::env(MIPGEN_STAGE_POWER_MW)]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_power $master] } {
    set milliwatts [dict get $macro_power $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $milliwatts * 1e-3 }]
    set macro_total [expr { $macro_total + $milliwatts }]
  }
}

# every M9 strap is a supply pin of the block and is fed over its whole length,
# as the parent grid lands on it
set worst {}
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -source_type FULL -error_file $reports/ir_$net.err \
    -voltage_file $reports/ir_$net.csv

  # worst pin from the voltage file, whose last column is the voltage
  set file [open $reports/ir_$net.csv]
  gets $file
  set drop 0.0
  set pins 0
  while { [gets $file line] >= 0 } {
    set value [string trim [lindex [split $line ,] end]]
    if { ![string is double -strict $value] } {
      utl::error FLW 981 "unreadable line in ir_$net.csv: $line"
    }
    set drop [expr { max($drop, abs($value - $voltage)) }]
    incr pins
  }
  close $file
  if { $pins == 0 } {
    utl::error FLW 982 "no pin voltages for $net"
  }
  dict set worst $net $drop
}

set failed 0
set summary [open $reports/ir.rpt w]
puts $summary [format "corner %s, supply %.3f V, memories %.1f mW" $corner $supply $macro_total]
foreach net {VDD VSS} {
  set drop [dict get $worst $net]
  set pct [expr { 100.0 * $drop / $supply }]
  set verdict [expr { $pct <= $limit_pct ? "met" : "MISSED" }]
  if { $pct > $limit_pct } {
    set failed 1
  }
  puts $summary [format "%s worst drop %.2f mV, %.2f%% of the supply against %.1f%%: %s" \
    $net [expr { 1000 * $drop }] $pct $limit_pct $verdict]
}
close $summary
puts [read [open $reports/ir.rpt]]
exit $failed
