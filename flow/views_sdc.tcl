# one mode's constraints as the block applies them, with the port budgets'
# reference registers resolved
source [file join [file dirname [info script]] views_load.tcl]

# the reference registers are chosen from the clock arrivals, which need the wires
read_spef $::env(VIEWS_SPEF)
source $::env(VIEWS_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

write_sdc $::env(VIEWS_SDC_OUT)
