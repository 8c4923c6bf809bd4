# utilization counts every plain flop as its scan replacement
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

initialize_floorplan -die_area $::env(MIPGEN_DIE_AREA) -core_area $::env(MIPGEN_CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set die [$block getDieArea]
set core_um2 [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
set utilization [expr { ($cell_area + $macro_area) / $core_um2 }]
utl::info FLW 902 [format "scan netlist cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%% (cap %.0f%%)" \
  $cell_area $macro_area [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }] \
  [expr { 100.0 * $utilization }] [expr { 100.0 * $::env(MIPGEN_UTILIZATION_MAX) }]]
utl::info FLW 904 [format "die %.3f x %.3f um, %.1f um2" [expr { double([$die dx]) / $dbu }] \
  [expr { double([$die dy]) / $dbu }] [expr { double([$die dx]) * [$die dy] / ($dbu * $dbu) }]]
if { $utilization > $::env(MIPGEN_UTILIZATION_MAX) } {
  utl::error FLW 906 [format "utilization %.2f%% is above the cap of %.0f%%" [expr { 100.0 * $utilization }] \
    [expr { 100.0 * $::env(MIPGEN_UTILIZATION_MAX) }]]
}

source $::env(MIPGEN_FLOW_DIR)/m7_reserve.tcl
