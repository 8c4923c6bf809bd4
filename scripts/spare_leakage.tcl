# leakage of the spare cells and opposite ties at TT
# usage: SPARE_NETLIST=6_final.v sta -no_init -exit scripts/spare_leakage.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob $lib_dir/*_LVT_TT_nldm_2*.lib* $lib_dir/*_SLVT_TT_nldm_2*.lib*] {
  read_liberty $file
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_verilog $::env(SPARE_NETLIST)
link_design mipgen

set cells [get_cells {spare_* metal_revision_*_opposite}]
if { [llength $cells] == 0 } {
  puts "FAIL no spare cells in $::env(SPARE_NETLIST)"
  exit 1
}

# the tie outputs are constants, so only the leakage column counts
set report [file join [file dirname $::env(SPARE_NETLIST)] spare_power.rpt]
report_power -instances $cells > $report
set leakage 0.0
set counted 0
set stream [open $report]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*\S+\s+\S+\s+([0-9.eE+-]+)\s+\S+\s+(spare_|metal_revision_)} $line -> cell_leakage] } {
    set leakage [expr { $leakage + $cell_leakage }]
    incr counted
  }
}
close $stream
if { $counted != [llength $cells] } {
  puts "FAIL $counted of [llength $cells] spare cells read from $report"
  exit 1
}
puts [format "spare leakage at TT: %d cells, %.3f uW" $counted [expr { $leakage * 1e6 }]]
