# one mode's timing model at one corner, in a session with only that corner
# loaded; the functional session also writes the corner's SPEF, which the shift
# session reads
source [file join [file dirname [info script]] views_load.tcl]
set spef $::env(VIEWS_SPEF)

# parasitics
# A routed block is extracted with the platform's rules, which price each wire
# with its neighbours, as the flow's final report does. setRC.tcl holds averages
# by layer, which serve only as an estimate before routing. The rules hold one
# model, so each corner's SPEF is the same extraction.
set spef_read [expr {[info exists ::env(VIEWS_SPEF_READ)] && $::env(VIEWS_SPEF_READ)}]
if {$spef_read} {
  if {![file readable $spef]} {
    error "views: $spef is missing"
  }
  read_spef $spef
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
}

# constraints, without driving cells
source $::env(VIEWS_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the constraints' loads count only once the parasitics are read again
if {$routed || $spef_read} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The model leaves out exceptions that name -to, here the clock crossings. No
# port's path crosses between the clocks, so the arcs lose nothing by it.
# In the shift mode scan_en and scan_mode are held at 1, so they have no arcs;
# the model times the chains from scan_in and to scan_out.
write_timing_model -library_name mipgen_$::env(VIEWS_MODE)_$corner $::env(VIEWS_LIB)
