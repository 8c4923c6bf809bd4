source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_repair.odb eco_0_start.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

proc read_names { path } {
  set handle [open $path]
  set names {}
  foreach name [split [read -nonewline $handle] \n] {
    dict set names $name 1
  }
  close $handle
  return $names
}
set released [read_names $results/eco_released.txt]
set touched [read_names $results/eco_touched.txt]

# nets that the edit or repair changed lose their wires and are routed again;
# every other wire stays as released
set rerouted {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set changed [dict exists $touched [$net getName]]
  foreach iterm [$net getITerms] {
    if { ![dict exists $released [[$iterm getInst] getName]] } {
      set changed 1
    }
  }
  if { $changed } {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
  }
}
utl::info FLW 1021 "[llength $rerouted] nets to route"
set handle [open $results/eco_rerouted.txt w]
puts $handle [join $rerouted \n]
close $handle

source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

write_db $results/eco_3_route.odb
