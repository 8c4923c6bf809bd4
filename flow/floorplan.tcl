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
# The die, margins included, is 1.6:1: the top reserves a slot of that shape and
# floorplans the block by its die. The die height H solves
#   (aspect * H - 2 * margin) * (H - 2 * margin) = core area
# the core height is rounded up to whole rows, which keeps utilization at or
# below its target, and the core width to the nearest whole site that puts the
# die at aspect * its height.
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set margin_um $::env(CORE_MARGIN)
set margin [expr { int(round($margin_um * $dbu)) }]
set half_b [expr { $margin_um * ($aspect + 1.0) }]
set die_height_um [expr { ($half_b + sqrt($half_b * $half_b - $aspect * (4.0 * $margin_um * $margin_um - $core_area))) / $aspect }]
set rows [expr { int(ceil(($die_height_um - 2.0 * $margin_um) * $dbu / $row_height)) }]
set core_height [expr { $rows * $row_height }]
set die_height [expr { $core_height + 2 * $margin }]
set sites [expr { int(round(($aspect * $die_height - 2 * $margin) / $site_width)) }]
set min_width $::env(MIPGEN_MIN_CORE_WIDTH)
if { $sites * $site_width < $min_width * $dbu } {
  utl::warn FLW 901 [format "1.6:1 outline is %.1f um wide, below the %.1f um that the macro row needs; widened" \
    [expr { double($sites * $site_width) / $dbu }] $min_width]
  set sites [expr { int(ceil($min_width * $dbu / $site_width)) }]
}
set core_width [expr { $sites * $site_width }]
set die_width [expr { $core_width + 2 * $margin }]
if { abs($die_width - $aspect * $die_height) > $site_width } {
  utl::error FLW 905 [format "die %.3f x %.3f um is %.4f:1, more than one site from %.1f:1" \
    [expr { double($die_width) / $dbu }] [expr { double($die_height) / $dbu }] \
    [expr { double($die_width) / $die_height }] $aspect]
}

set die_um [list 0 0 [expr { double($core_width + 2 * $margin) / $dbu }] \
  [expr { double($core_height + 2 * $margin) / $dbu }]]
set core_um [list [expr { double($margin) / $dbu }] [expr { double($margin) / $dbu }] \
  [expr { double($margin + $core_width) / $dbu }] [expr { double($margin + $core_height) / $dbu }]]
initialize_floorplan -die_area $die_um -core_area $core_um -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core_um2 [expr { double($core_width) * $core_height / ($dbu * $dbu) }]
utl::info FLW 902 [format "scan netlist cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d sites by %d rows), utilization %.2f%%" \
  $cell_area $macro_area [expr { double($core_width) / $dbu }] [expr { double($core_height) / $dbu }] \
  $sites $rows [expr { 100.0 * ($cell_area + $macro_area) / $core_um2 }]]
utl::info FLW 904 [format "die %.3f x %.3f um, %.1f um2, aspect %.4f" [expr { double($die_width) / $dbu }] \
  [expr { double($die_height) / $dbu }] [expr { double($die_width) * $die_height / ($dbu * $dbu) }] \
  [expr { double($die_width) / $die_height }]]

source $::env(MIPGEN_FLOW_DIR)/m7_reserve.tcl
