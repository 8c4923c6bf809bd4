# abstract and netlist
source [file join [file dirname [info script]] views_load.tcl]

# every layer that the block uses is blocked over its whole area; the M7
# obstruction is opened over the reserved tracks afterwards
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# taps and fillers have no timing and stay out of the netlist
if {[llength $physical_only]} {
  write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
} else {
  write_verilog $::env(VIEWS_NETLIST)
}
