# floorplan and scan targets of the placed block
# usage: CHECK_DEF=placed.def CHECK_NETLIST=mipgen.v [CHECK_CONFIG=config.mk] [CHECK_REFERENCE_DEF=release.def]
#   [CHECK_SPARE_PREFIX=spare_]
#   openroad -exit -no_init scripts/check_floorplan.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0
set checks 0

proc fail { message } {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass { message } {
  global checks
  incr checks
  puts "ok   $message"
}

proc expect { condition message } {
  if { [uplevel 1 [list expr $condition]] } {
    pass $message
  } else {
    fail $message
  }
}

# flow settings, from a level's own file when CHECK_CONFIG names one
set settings {}
set config_path [file join $root flow config.mk]
set config_name flow/config.mk
if { [info exists ::env(CHECK_CONFIG)] && $::env(CHECK_CONFIG) ne "" } {
  set config_path $::env(CHECK_CONFIG)
  set config_name "$config_path or the files it includes"
}
proc read_settings { path } {
  global settings
  if { [catch { open $path } config] } {
    puts "FAIL settings $path cannot be read"
    exit 1
  }
  set lines [split [read $config] "\n"]
  close $config
  foreach line $lines {
    if { [regexp {^include\s+(.*?)\s*$} $line -> included] } {
      # the one make idiom the settings use to name their own folder
      set included [string map [list {$(dir $(lastword $(MAKEFILE_LIST)))} "[file dirname $path]/"] $included]
      if { [string first {$} $included] >= 0 } {
        puts "FAIL $path: include $included cannot be followed"
        exit 1
      }
      read_settings [file normalize $included]
    } elseif { [regexp {^export\s+(\w+)\s*(\??)=\s*(.*?)\s*$} $line -> name conditional value] } {
      if { $conditional eq "" || ![dict exists $settings $name] } {
        dict set settings $name $value
      }
    }
  }
}
read_settings $config_path
proc setting { name } {
  global settings config_name
  if { ![dict exists $settings $name] } {
    fail "$config_name sets no $name"
    return ""
  }
  return [dict get $settings $name]
}

foreach name {CHECK_DEF CHECK_NETLIST} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    puts "FAIL $name is not set to a readable file"
    exit 1
  }
}

# libraries and layout
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt [setting ASAP7_USE_VT] {
  read_lef $lef_dir/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
set psum_name [setting MIPGEN_PSUM_MACRO]
set stage_name [setting MIPGEN_STAGE_MACRO]
read_lef $lef_dir/$psum_name.lef
read_lef $lef_dir/$stage_name.lef
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
proc um { value } {
  global dbu
  expr { double($value) / $dbu }
}
proc area_of { master } {
  global dbu
  expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }
}

# the reference layout, when given: its units, die, rows, macros and pins as its
# DEF states them, read up to the end of its components and pins
proc turn { orient x y } {
  switch -- $orient {
    N { list $x $y }
    S { list [expr { -$x }] [expr { -$y }] }
    W { list [expr { -$y }] $x }
    E { list $y [expr { -$x }] }
    FN { list [expr { -$x }] $y }
    FS { list $x [expr { -$y }] }
    FW { list $y $x }
    FE { list [expr { -$y }] [expr { -$x }] }
    default { return -code error "unknown orientation $orient" }
  }
}

proc reference_pin { statement } {
  set shapes {}
  set pending {}
  set items [regexp -all -inline {\+\s*(PORT)|\+\s*LAYER\s+(\S+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)|\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)|\+\s*(POLYGON|VIA)\M} $statement]
  foreach {all port layer x1 y1 x2 y2 status x y orient other} $items {
    if { $other ne "" } {
      return unreadable
    } elseif { $layer ne "" } {
      lappend pending [list $layer $x1 $y1 $x2 $y2]
    } elseif { $status ne "" } {
      foreach shape $pending {
        lassign $shape layer x1 y1 x2 y2
        lassign [turn $orient $x1 $y1] a b
        lassign [turn $orient $x2 $y2] c d
        lappend shapes [list $layer [expr { min($a, $c) + $x }] [expr { min($b, $d) + $y }] \
                          [expr { max($a, $c) + $x }] [expr { max($b, $d) + $y }]]
      }
      set pending {}
    }
  }
  if { [llength $pending] } {
    return unplaced
  }
  lsort $shapes
}

proc read_reference { path } {
  global psum_name stage_name
  if { [catch { open $path } stream] } {
    puts "FAIL CHECK_REFERENCE_DEF $path cannot be read"
    exit 1
  }
  set reference [dict create units "" die "" rows {} macros {} pins {}]
  set section ""
  set statement ""
  set ends 0
  while { [gets $stream line] >= 0 } {
    if { $section eq "" } {
      if { [regexp {^\s*(COMPONENTS|PINS)\s+\d+\s*;} $line -> section] } {
        continue
      }
      if { [regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units] } {
        dict set reference units $units
      } elseif { [regexp {^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x1 y1 x2 y2] } {
        dict set reference die [list $x1 $y1 $x2 $y2]
      } elseif { [regexp {^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?} \
                    $line -> site x y columns rows step_x step_y] } {
        dict lappend reference rows [list $site $x $y $columns $rows $step_x $step_y]
      }
      continue
    }
    if { [regexp {^\s*END\s+(COMPONENTS|PINS)\s*$} $line] } {
      set section ""
      if { [incr ends] == 2 } {
        break
      }
      continue
    }
    append statement $line " "
    if { [string first ";" $line] < 0 } {
      continue
    }
    if { $section eq "PINS" && [regexp {^\s*-\s+(\S+)} $statement -> name] } {
      dict set reference pins $name [reference_pin $statement]
    } elseif { $section eq "COMPONENTS" && ([string first $psum_name $statement] >= 0 || [string first $stage_name $statement] >= 0) &&
               [regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master] && $master in [list $psum_name $stage_name] } {
      set place [list UNPLACED "" "" ""]
      regexp {\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)} $statement -> status x y orient
      if { [info exists status] } {
        set place [list $status $x $y $orient]
        unset status
      }
      dict set reference macros $name [list $master {*}$place]
    }
    set statement ""
  }
  close $stream
  if { $ends != 2 || [dict get $reference units] eq "" || [dict get $reference die] eq "" || [llength [dict get $reference rows]] == 0 } {
    puts "FAIL $path: no UNITS, DIEAREA, ROW, COMPONENTS or PINS read"
    exit 1
  }
  return $reference
}

set reference_def ""
if { [info exists ::env(CHECK_REFERENCE_DEF)] && $::env(CHECK_REFERENCE_DEF) ne "" } {
  set reference_def $::env(CHECK_REFERENCE_DEF)
  set reference [read_reference $reference_def]
  if { [dict get $reference units] != $dbu } {
    puts "FAIL $reference_def has [dict get $reference units] units a micron, the layout $dbu"
    exit 1
  }
  puts "info reference layout $reference_def"
}
proc box_text { box } {
  format "%.3f %.3f %.3f %.3f" {*}[lmap value $box { um $value }]
}
proc some { names } {
  expr { [llength $names] ? " ([join [lrange $names 0 4] " "][expr { [llength $names] > 5 ? " ..." : "" }])" : "" }
}

# routing layers
expect {[setting MIN_ROUTING_LAYER] in {M1 M2}} "lowest signal layer [setting MIN_ROUTING_LAYER]"
expect {[setting MAX_ROUTING_LAYER] eq "M7"} "highest signal layer [setting MAX_ROUTING_LAYER]"
expect {[setting MIN_CLK_ROUTING_LAYER] in {M1 M2 M3 M4 M5 M6 M7}} "clock layers from [setting MIN_CLK_ROUTING_LAYER]"

# outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
if { $reference_def eq "" } {
  # the die, margins included, is the block's outline at the top: 1.6:1 within one
  # site's width
  expect {abs([$die dx] - [setting MIPGEN_ASPECT] * [$die dy]) <= $site_width} \
    [format "die %.3f x %.3f um, aspect %.4f; core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] \
      [expr { double([$die dx]) / [$die dy] }] $core_width $core_height]
} else {
  # a level on a fixed outline keeps the reference's die and rows exactly
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  expect {$die_box eq [dict get $reference die]} \
    "die [box_text $die_box] um, reference [box_text [dict get $reference die]] um"
  set reference_core {}
  foreach row [dict get $reference rows] {
    lassign $row site_name x y columns rows step_x step_y
    set site NULL
    foreach lib [$db getLibs] {
      if { [set site [$lib findSite $site_name]] ne "NULL" } {
        break
      }
    }
    if { $site eq "NULL" } {
      fail "reference row site $site_name unknown to the LEFs"
      break
    }
    if { $step_x eq "" } {
      lassign {0 0} step_x step_y
    }
    set row_box [list $x $y [expr { $x + ($columns - 1) * $step_x + [$site getWidth] }] \
                   [expr { $y + ($rows - 1) * $step_y + [$site getHeight] }]]
    if { $reference_core eq "" } {
      set reference_core $row_box
    } else {
      lassign $reference_core x1 y1 x2 y2
      set reference_core [list [expr { min($x1, [lindex $row_box 0]) }] [expr { min($y1, [lindex $row_box 1]) }] \
                            [expr { max($x2, [lindex $row_box 2]) }] [expr { max($y2, [lindex $row_box 3]) }]]
    }
  }
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  expect {$core_box eq $reference_core} "core [box_text $core_box] um, reference [box_text $reference_core] um"
}
expect {abs([um [expr { [$core xMin] - [$die xMin] }]] - [setting CORE_MARGIN]) < 0.001 &&
        abs([um [expr { [$die yMax] - [$core yMax] }]] - [setting CORE_MARGIN]) < 0.001} \
  "core margin [setting CORE_MARGIN] um"
expect {$core_width >= [setting MIPGEN_MIN_CORE_WIDTH]} [format "core width %.2f um" $core_width]

# utilization by the plan: the netlist's cells with every plain flop as its scan
# replacement, plus the macros, over the core
set netlist [open $::env(CHECK_NETLIST)]
set cell_area 0.0
set macro_area 0.0
set unknown {}
foreach line [split [read $netlist] "\n"] {
  if { ![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $line -> master_name instance] } {
    continue
  }
  if { $master_name in {module input output wire inout assign} } {
    continue
  }
  regsub {^DFFHQN(x[123]_ASAP7_75t_\w+)$} $master_name {SDFH\1} master_name
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    dict incr unknown $master_name
    continue
  }
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [area_of $master] }]
  } else {
    set cell_area [expr { $cell_area + [area_of $master] }]
  }
}
close $netlist
expect {[dict size $unknown] == 0} "netlist cells all known to the LEFs [dict keys $unknown]"

# spare cells are placed by the layout, not synthesized, and count as cells of
# the plan
set spare_prefix ""
if { [info exists ::env(CHECK_SPARE_PREFIX)] } {
  set spare_prefix $::env(CHECK_SPARE_PREFIX)
}
proc is_spare { name } {
  global spare_prefix
  expr { $spare_prefix ne "" && [string first $spare_prefix $name] == 0 }
}
if { $spare_prefix ne "" } {
  set spare_count 0
  set spare_area 0.0
  set placed_count 0
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|FILL|DECAP)} [$master getName]] } {
      continue
    }
    incr placed_count
    set placed_area [expr { $placed_area + [area_of $master] }]
    if { [is_spare [$inst getName]] } {
      incr spare_count
      set spare_area [expr { $spare_area + [area_of $master] }]
    }
  }
  expect {$spare_count > 0} [format "spares %s*: %d cells, %.1f um2, %.2f%% of the %d placed standard cells and %.2f%% of their area" \
    $spare_prefix $spare_count $spare_area [expr { $placed_count ? 100.0 * $spare_count / $placed_count : 0 }] $placed_count \
    [expr { $placed_area > 0 ? 100.0 * $spare_area / $placed_area : 0 }]]
  set cell_area [expr { $cell_area + $spare_area }]
}
set utilization [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]
if { [dict exists $settings MIPGEN_UTILIZATION_MAX] } {
  set cap [setting MIPGEN_UTILIZATION_MAX]
  expect {[string is double -strict $cap] && $utilization <= $cap} \
    [format "utilization %.2f%% (cells %.1f um2%s, macros %.1f um2), at most %s%%" [expr { 100 * $utilization }] \
      $cell_area [expr { $spare_prefix ne "" ? " with the spares" : "" }] $macro_area [expr { [string is double -strict $cap] ? [format %g [expr { 100 * $cap }]] : "'$cap'" }]]
} else {
  expect {abs($utilization - [setting MIPGEN_UTILIZATION]) <= 0.005} \
    [format "utilization %.2f%% (cells %.1f um2, macros %.1f um2)" [expr { 100 * $utilization }] $cell_area $macro_area]
}

# macros
set psum {}
set stage {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq $psum_name && [regexp {u_psum_b([01])_s([012])} [$inst getName] -> bank slice] } {
    dict set psum $slice $bank $inst
  } elseif { $master eq $stage_name && [regexp {u_stage_([01])} [$inst getName] -> index] } {
    dict set stage $index $inst
  } elseif { [[$inst getMaster] isBlock] } {
    fail "unexpected macro [$inst getName] ($master)"
  }
}
set psum_count [llength [concat {*}[dict values $psum]]]
expect {$psum_count == 12 && [dict size $stage] == 2} "six partial-sum and two staging memories found"
if { $psum_count != 12 || [dict size $stage] != 2 } {
  puts "FAILED $failures of [expr { $checks + $failures }] checks"
  exit 1
}

# signal pins on M4 tracks: the centre of every M4 signal pin, as placed
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr { [lindex $m4_tracks 1] - $m4_origin }]
proc off_track { inst } {
  global m4_origin m4_pitch
  set box [$inst getBBox]
  set master [$inst getMaster]
  set mirrored_y [expr { [$inst getOrient] in {MX R180} }]
  set bad 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set centre [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
        set y [expr { $mirrored_y ? [$box yMax] - $centre : [$box yMin] + $centre }]
        if { ($y - $m4_origin) % $m4_pitch != 0 } {
          incr bad
        }
      }
    }
  }
  return $bad
}

set halo [expr { round(2.0 * $dbu) }]
set macros [concat {*}[dict values $stage]]
foreach slice [dict keys $psum] {
  lappend macros {*}[dict values [dict get $psum $slice]]
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed ([$inst getPlacementStatus])"
  expect {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name on the manufacturing grid"
  expect {[off_track $inst] == 0} "$name signal pins on M4 tracks"
  expect {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
    "$name inside the core"
}

# macro places and orientations of the reference
if { $reference_def ne "" } {
  set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
  set reference_macros [dict get $reference macros]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set here [list [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] { format %.3f [um $value] }] [$inst getOrient]]
    set here_text "[lrange $here 1 2] um, [lindex $here 3]"
    if { ![dict exists $reference_macros $name] } {
      fail "$name at $here_text is no macro of the reference"
      continue
    }
    lassign [dict get $reference_macros $name] master status x y orient
    set there [list $master]
    if { $status ne "UNPLACED" } {
      lappend there [format %.3f [um $x]] [format %.3f [um $y]] [expr { [dict exists $orients $orient] ? [dict get $orients $orient] : $orient }]
    }
    set there_text [expr { [llength $there] == 4 ? "[lrange $there 1 2] um, [lindex $there 3]" : "unplaced" }]
    if { $here eq $there } {
      pass "$name at $here_text, as in the reference"
    } else {
      fail "$name at $here_text ([lindex $here 0]), reference $there_text ([lindex $there 0])"
    }
    dict unset reference_macros $name
  }
  expect {[dict size $reference_macros] == 0} "every macro of the reference present[some [dict keys $reference_macros]]"
}

# staging memories: pins west (R0), flush with the east edge, one above the other
set stage_0 [[dict get $stage 0] getBBox]
set stage_1 [[dict get $stage 1] getBBox]
foreach index {0 1} {
  set inst [dict get $stage $index]
  expect {[$inst getOrient] eq "R0"} "[$inst getName] faces west"
  expect {[[$inst getBBox] xMax] == [$core xMax]} "[$inst getName] against the east edge"
}
expect {[$stage_0 xMin] == [$stage_1 xMin] && [$stage_1 yMin] - [$stage_0 yMax] >= 2 * $halo} \
  "staging memories stacked with [um [expr { [$stage_1 yMin] - [$stage_0 yMax] }]] um between"

# partial-sum row: north edge, mirrored pairs facing across a channel
set channel_min 14.0
set row_y {}
foreach slice {0 1 2} {
  set bank_0 [dict get $psum $slice 0]
  set bank_1 [dict get $psum $slice 1]
  set box_0 [$bank_0 getBBox]
  set box_1 [$bank_1 getBBox]
  lappend row_y [$box_0 yMin] [$box_1 yMin]
  foreach box [list $box_0 $box_1] {
    expect {[$box yMax] == [$core yMax] || [$core yMax] - [$box yMax] < [expr { round(0.048 * $dbu) }]} \
      "slice $slice bank against the north edge"
  }
  set facing [expr { ([$bank_0 getOrient] eq "MY" && [$bank_1 getOrient] eq "R0" && [$box_0 xMax] <= [$box_1 xMin]) ||
                     ([$bank_0 getOrient] eq "R0" && [$bank_1 getOrient] eq "MY" && [$box_1 xMax] <= [$box_0 xMin]) }]
  expect {$facing} "slice $slice banks face each other ([$bank_0 getOrient], [$bank_1 getOrient])"
  set channel [um [expr { max([$box_1 xMin] - [$box_0 xMax], [$box_0 xMin] - [$box_1 xMax]) }]]
  expect {$channel >= $channel_min} [format "slice %d channel %.2f um" $slice $channel]
}
expect {[llength [lsort -unique $row_y]] == 1} "partial-sum memories in one row"

# halos: no standard cell within 2 um of a macro
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst getPlacementStatus] eq "NONE" } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if { [$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
         [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo } {
      lappend intruders [$inst getName]
      break
    }
  }
}
expect {[llength $intruders] == 0} "no cell within the 2 um macro halos [lrange $intruders 0 4]"

# pins
proc pin_box { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  if { $bpin eq "" } {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set wrong {}
set stage_top [$stage_1 yMax]
set centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
set previous -1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pin [pin_box $name]
  if { $pin eq "" } {
    lappend wrong "$name unplaced"
    continue
  }
  lassign $pin layer x1 y1 x2 y2
  if { [string match tile_* $name] } {
    if { $x1 != [$die xMin] } { lappend wrong "$name not west" }
  } elseif { [string match mip_* $name] } {
    if { $x2 != [$die xMax] || $layer ne "M6" || $y1 < [$stage_0 yMin] || $y2 > $stage_top } {
      lappend wrong "$name not east on M6 over the staging memories"
    }
  } else {
    if { $y1 != [$die yMin] || abs(($x1 + $x2) / 2 - $centre) > [$die dx] / 4 } {
      lappend wrong "$name not south near the middle"
    }
  }
}
for { set i 0 } { $i < 256 } { incr i } {
  set pin [pin_box "tile_tdata\[$i\]"]
  if { $pin ne "" } {
    set y [lindex $pin 2]
    if { $y <= $previous } {
      lappend wrong "tile_tdata\[$i\] out of bit order"
    }
    set previous $y
  }
}
expect {[llength $wrong] == 0} "pin sides [lrange $wrong 0 5]"
set clock [pin_box clk_core]
expect {abs(([lindex $clock 1] + [lindex $clock 3]) / 2 - $centre) <= round(0.5 * $dbu)} "clk_core at the south centre"

# every pin's shapes, layers and places as in the reference
if { $reference_def ne "" } {
  set reference_pins [dict get $reference pins]
  set differ {}
  set extra {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set shapes [lsort $shapes]
    if { ![dict exists $reference_pins $name] } {
      lappend extra $name
      continue
    }
    set there [dict get $reference_pins $name]
    dict unset reference_pins $name
    if { $shapes eq $there } {
      continue
    }
    lappend differ $name
    if { [llength $differ] <= 5 } {
      set here_text [expr { [llength $shapes] ? "[lindex $shapes 0 0] [box_text [lrange [lindex $shapes 0] 1 4]]" : "no shape" }]
      set there_text [expr { [llength $there] && [llength [lindex $there 0]] == 5 ?
                             "[lindex $there 0 0] [box_text [lrange [lindex $there 0] 1 4]]" : $there }]
      puts "info pin $name: $here_text um ([llength $shapes] shapes), reference $there_text um ([llength $there] shapes)"
    }
  }
  set compared [expr { [llength [$block getBTerms]] - [llength $extra] }]
  expect {[llength $differ] == 0 && [llength $extra] == 0 && [dict size $reference_pins] == 0} \
    "[llength $differ] of $compared pins differ from the reference in shape, layer or place[some $differ],\
 [dict size $reference_pins] missing[some [dict keys $reference_pins]], [llength $extra] extra[some $extra]"
}

# M7 reservation: a blockage one minimum wire wide on every reserved track, no other
set m7 [$tech findLayer M7]
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  # the routed layout no longer carries the blockages, so its M7 shapes are left
  # to the M7 check
  puts "info M7 blockages not judged on a routed layout ([llength [$block getObstructions]] blockages of any layer); the M7 check judges its M7 shapes"
} else {
  set reserved {}
  set stray 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] ne $m7 } {
      continue
    }
    set width [$box getDX]
    set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 - [$die xMin] }]
    if { $width != [$m7 getWidth] || ($centre_x - 16) % 192 != 0 || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax] } {
      incr stray
    } else {
      dict set reserved $centre_x 1
    }
  }
  set missing 0
  for { set x 16 } { $x + 16 <= [$die dx] } { incr x 192 } {
    if { ![dict exists $reserved $x] } {
      incr missing
    }
  }
  expect {$missing == 0 && $stray == 0} "M7 blockages on [dict size $reserved] reserved tracks, $missing missing, $stray other"
}

# scan: follow every chain from its scan_in port
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}
proc root_port { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
proc source_flop { net } {
  for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      return $inst
    }
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}


# the next scan input on a net, or the scan_out port, through buffers and
# inverter pairs added by repair
proc reach { net } {
  set queue [list [list $net 0]]
  set port_net NULL
  for { set depth 0 } { $depth < 64 && [llength $queue] > 0 } { incr depth } {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] && !$inverted } {
        set port_net $net
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] eq "SI" && !$inverted } {
        return [list $inst NULL]
      }
      if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
        set out [[$inst findITerm Y] getNet]
        if { $out ne "NULL" } {
          lappend queue [list $out [expr { $inverted ^ [regexp {^(INV|CKINV)} $master] }]]
        }
      }
    }
  }
  return [list NULL $port_net]
}

set scan_flops {}
set spare_flops {}
set plain {}
set async {}
set se_wrong 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^SDFH} $master] && [is_spare [$inst getName]] } {
    dict set spare_flops [$inst getName] 1
  } elseif { [regexp {^SDFH} $master] } {
    dict set scan_flops [$inst getName] [root_port [[$inst findITerm CLK] getNet]]
    set se [[$inst findITerm SE] getNet]
    if { $se eq "NULL" || [root_port $se] ne "scan_en" } {
      incr se_wrong
    }
  } elseif { [regexp {^DFFASRHQN} $master] } {
    lappend async [$inst getName]
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $master] } {
    lappend plain [$inst getName]
  }
}
expect {[llength $plain] == 0} "every other register is a scan flop [lrange $plain 0 4]"
expect {[llength $async] == 4} "four reset synchronizer flops left out of scan"
expect {$se_wrong == 0} "scan_en reaches every SE pin through buffers ($se_wrong not)"

set expected [setting MIPGEN_CORE_CHAINS]
set visited {}
for { set i 0 } { $i <= $expected } { incr i } {
  set domain [expr { $i < $expected ? "clk_core" : "pclk" }]
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set length 0
  set domains {}
  set last NULL
  while { $net ne "NULL" } {
    lassign [reach $net] next net_out
    if { $next eq "NULL" || [dict exists $visited [$next getName]] } {
      set net $net_out
      break
    }
    if { [dict exists $spare_flops [$next getName]] } {
      fail "chain $i passes spare [$next getName]"
      dict set spare_flops [$next getName] 2
    } else {
      dict set domains [dict get $scan_flops [$next getName]] 1
    }
    dict set visited [$next getName] 1
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set ends 0
  if { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "scan_out\[$i\]" } {
        set ends 1
      }
    }
  }
  set synchronizer 0
  if { $last ne "NULL" } {
    set source [source_flop [[$last findITerm D] getNet]]
    if { $source ne "NULL" && [dict exists $scan_flops [$source getName]] &&
         [dict get $scan_flops [$source getName]] ne $domain } {
      set synchronizer 1
    }
  }
  expect {$length > 0 && $ends && [dict keys $domains] eq $domain && !$synchronizer} \
    "chain $i: $length flops on [dict keys $domains], reaches scan_out\[$i\]: $ends, ends on a first stage: $synchronizer"
}
set chained_spares [llength [lsearch -all -exact [dict values $spare_flops] 2]]
expect {[dict size $visited] - $chained_spares == [dict size $scan_flops]} \
  "[expr { [dict size $visited] - $chained_spares }] of [dict size $scan_flops] scan flops on a chain"
if { $spare_prefix ne "" } {
  expect {[dict size $spare_flops] > 0 && $chained_spares == 0} \
    "[dict size $spare_flops] spare scan flops, $chained_spares of them on a chain"
}

puts "[expr { $failures ? "FAILED" : "PASSED" }]: $failures of [expr { $checks + $failures }] checks failed"
exit [expr { $failures ? 1 : 0 }]
