set results $::env(RESULTS_DIR)
set corner $::env(MIPGEN_ECO2_CORNER)
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(MIPGEN_ECO2_CHECK_DEF)
read_spef $::env(MIPGEN_ECO2_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MIPGEN_ECO2_SDC)

# worst setup and hold through each pin that reads a head_format bit, and
# through the spare gates where the layout has them
set pins {}
set handle [open $results/eco2_loads.txt]
foreach line [split [read -nonewline $handle] \n] {
  lassign $line inst pin
  lappend pins [get_pins "[string map {\\ {}} $inst]/$pin"]
}
close $handle
set handle [open $results/eco2_spares.txt]
foreach line [split [read -nonewline $handle] \n] {
  set inst [lindex $line 0]
  if { [string match spare_* $inst] } {
    lappend pins [get_pins $inst/Y]
  }
}
close $handle

set report [open $::env(MIPGEN_ECO2_PATHS) w]
foreach pin $pins {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $report "$corner [get_full_name $pin] setup $setup hold $hold ps"
}
close $report
report_checks -path_delay max -through [lindex $pins 0] -format full_clock_expanded
