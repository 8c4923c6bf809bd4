source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_edit.odb eco_0_start.sdc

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

# Repair may add buffers on the nets that the edit touched, and size the new
# cells. Released cells and all other nets are held, and their own hold flags
# are put back afterwards.
set held_cells {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend held_cells $inst
  } elseif { [dict exists $released [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isDoNotTouch] } {
    lappend held_nets $net
  } elseif { ![dict exists $touched $name] && ![string match eco1_* $name] } {
    $net setDoNotTouch 1
  }
}

if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set before [llength [$block getInsts]]
# no setup repair here: placement estimates of the routed nets are no guide,
# and the new paths are timed after the route
repair_design_helper
repair_timing_helper -hold
utl::info FLW 1011 "repair added [expr { [llength [$block getInsts]] - $before }] cells"

# legalize what repair added, released cells held in place
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set status {}
foreach inst [$block getInsts] {
  if { [dict exists $released [$inst getName]] } {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $status $name] } {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $results/eco_2_repair.odb
