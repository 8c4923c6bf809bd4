set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist area, every plain flop counted as its scan replacement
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

# outline
set utilization $::env(MIPGEN_UTILIZATION)
set aspect $::env(MIPGEN_ASPECT)
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set width [expr { sqrt($core_area * $aspect) }]
set min_width $::env(MIPGEN_MIN_CORE_WIDTH)
if { $width < $min_width } {
  utl::warn FLW 901 [format "54%% outline is %.1f um wide, below the %.1f um that the macro row needs; widened" \
    $width $min_width]
  set width $min_width
}
set core_width [expr { int(ceil($width * $dbu / $site_width)) * $site_width }]
set core_height [expr { int(ceil($width / $aspect * $dbu / $row_height)) * $row_height }]
set margin [expr { int(round($::env(CORE_MARGIN) * $dbu)) }]

set die_um [list 0 0 [expr { double($core_width + 2 * $margin) / $dbu }] \
  [expr { double($core_height + 2 * $margin) / $dbu }]]
set core_um [list [expr { double($margin) / $dbu }] [expr { double($margin) / $dbu }] \
  [expr { double($margin + $core_width) / $dbu }] [expr { double($margin + $core_height) / $dbu }]]
initialize_floorplan -die_area $die_um -core_area $core_um -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core_um2 [expr { double($core_width) * $core_height / ($dbu * $dbu) }]
utl::info FLW 902 [format "scan netlist cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area [expr { double($core_width) / $dbu }] [expr { double($core_height) / $dbu }] \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_um2 }]]

source $::env(MIPGEN_FLOW_DIR)/m7_reserve.tcl
