read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set results $::env(RESULTS_DIR)
read_def $results/eco2_0_start.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every cell's signal connections before the edit, for its record
proc connections { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  return [lsort $pins]
}
set before_edit {}
foreach inst [$block getInsts] {
  dict set before_edit [$inst getName] [connections $inst]
}

# the DEF keeps a register's bit brackets escaped
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 1101 "B0 has no instance $name"
  }
  return $inst
}

proc pin { inst name } {
  set iterm [$inst findITerm $name]
  if { $iterm eq "NULL" } {
    utl::error FLW 1102 "no pin $name on [$inst getName]"
  }
  return $iterm
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# nets whose wiring changes, with their pins before the edit; a new net has none
set changed {}
proc touch { net } {
  global changed
  if { [dict exists $changed [$net getName]] } {
    return
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins $iterm
  }
  dict set changed [$net getName] $pins
}

# A load belongs to the scan chain when it is an SI pin, or a buffer (hold
# buffers sit on shift paths) whose fanout is all scan chain.
proc scan_load { iterm } {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    return [expr { [[$iterm getMTerm] getName] eq "SI" }]
  }
  if { ![regexp {^(BUF|HB)} $master] } {
    return 0
  }
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { ![$load isOutputSignal] && ![scan_load $load] } {
        return 0
      }
    }
  }
  return 1
}

# head_format = head_q[272:271]; the flops have QN only, so each net carries the
# complement of its bit
set format_regs {
  1 u_tile_in.head_q[272]$_DFF_P_
  0 u_tile_in.head_q[271]$_DFF_P_
}
foreach {bit name} $format_regs {
  set reg($bit) [find_inst $name]
  set qn($bit) [[pin $reg($bit) QN] getNet]
  if { $qn($bit) eq "NULL" } {
    utl::error FLW 1103 "$name drives no net"
  }
  touch $qn($bit)
  set loads($bit) {}
  set scan 0
  foreach iterm [$qn($bit) getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    # the scan chain keeps its link to the old net
    if { [scan_load $iterm] } {
      incr scan
      continue
    }
    lappend loads($bit) $iterm
  }
  if { [llength $loads($bit)] == 0 } {
    utl::error FLW 1104 "$name has no functional load"
  }
  utl::info FLW 1105 "head_format\[$bit\] [$qn($bit) getName]: [llength $loads($bit)] functional and $scan scan loads"
}

# A spare is free while its output is open and its inputs hang on its cluster's
# tie nets.
proc free_spare { inst function } {
  if { ![string match spare_* [$inst getName]] } {
    return 0
  }
  if { ![regexp "^${function}x\[0-9\]+_" [[$inst getMaster] getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { $net ne "NULL" } {
        return 0
      }
    } elseif { $net eq "NULL" || ![regexp {^spare_\w+_(lo|hi)$} [$net getName]] } {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  foreach function {INV NAND2} {
    if { [free_spare $inst $function] } {
      dict lappend spares $function $inst
    }
  }
}

# each new gate takes the free spare of its kind nearest to the mean of the
# placed cells it joins
set used {}
proc pick { function cells role } {
  global spares used
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    lassign [center $cell] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set target [list [expr { $sum_x / [llength $cells] }] [expr { $sum_y / [llength $cells] }]]
  set best NULL
  foreach inst [dict get $spares $function] {
    if { [dict exists $used [$inst getName]] } {
      continue
    }
    set gap [distance [center $inst] $target]
    if { $best eq "NULL" || $gap < $best_gap } {
      set best $inst
      set best_gap $gap
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 1106 "no free $function spare left for $role"
  }
  dict set used [$best getName] [list $role $cells]
  return $best
}

proc load_cells { iterms } {
  set cells {}
  foreach iterm $iterms {
    lappend cells [$iterm getInst]
  }
  return $cells
}

set inverter(1) [pick INV [list $reg(1)] "head_format\[1\]"]
set inverter(0) [pick INV [list $reg(0)] "head_format\[0\]"]
set nand(1) [pick NAND2 [concat $reg(0) [load_cells $loads(1)]] "head_format\[1\] remapped"]
set nand(0) [pick NAND2 [concat $reg(1) [load_cells $loads(0)]] "head_format\[0\] remapped"]

# spare inputs leave their tie nets
foreach inst [dict keys $used] {
  foreach iterm [[find_inst $inst] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      touch $net
      $iterm disconnect
    }
  }
}

# Bits seen by the logic: h1' = h1 & ~h0 and h0' = h0 & ~h1, never 3, so that
# the old format error stays low and code 3 is admitted as code 0. Their
# complements come from NAND2(INV(qn_b), qn_other).
foreach {bit other} {1 0 0 1} {
  set true_net [odb::dbNet_create $block eco2_head_format_$bit]
  [pin $inverter($bit) A] connect $qn($bit)
  [pin $inverter($bit) Y] connect $true_net

  set remapped [odb::dbNet_create $block eco2_admit_bit_${bit}_n]
  [pin $nand($bit) A] connect $true_net
  [pin $nand($bit) B] connect $qn($other)
  [pin $nand($bit) Y] connect $remapped
  foreach iterm $loads($bit) {
    $iterm disconnect
    $iterm connect $remapped
  }
  touch $true_net
  touch $remapped
}

# metal revision 0x00 to 0x01: each set bit's net moves from its TIELO to the
# TIEHI beside it, and the TIELO stays in place with its output open
set revision_bits {0}
foreach bit $revision_bits {
  set tie [find_inst "u_apb_regs.g_metal_revision\[$bit\].u_bit.g_low.u_tie"]
  set opposite [find_inst metal_revision_${bit}_opposite]
  set net [[pin $tie L] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 1107 "metal-revision bit $bit has no net"
  }
  if { [[pin $opposite H] getNet] ne "NULL" } {
    utl::error FLW 1108 "metal_revision_${bit}_opposite already drives a net"
  }
  touch $net
  [pin $tie L] disconnect
  [pin $opposite H] connect $net
  dict set used [$opposite getName] [list "metal revision bit $bit" {}]
}

# the nets that the change may touch, listed by name
set handle [open $::env(MIPGEN_ECO2_NETS)]
set listed [lsort [split [string trim [read $handle]] \n]]
close $handle
set touched [lsort [dict keys $changed]]
if { $touched ne $listed } {
  utl::error FLW 1113 "the edit touches [join $touched { }], its list names [join $listed { }]"
}

# Record of every cell whose connections changed. Only the two ties of the
# revision bit may gain a first connection or lose a last one; the spares kept
# their inputs on tie nets until now.
set swapped {}
foreach bit $revision_bits {
  lappend swapped [db_name "u_apb_regs.g_metal_revision\[$bit\].u_bit.g_low.u_tie"] metal_revision_${bit}_opposite
}
set first_or_last {}
set handle [open $results/eco2_cells.txt w]
puts $handle "# cell master pins_before pins_after connections_before -> connections_after"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set was [dict get $before_edit $name]
  set now [connections $inst]
  if { $was eq $now } {
    continue
  }
  puts $handle "$name [[$inst getMaster] getName] [llength $was] [llength $now] {[join $was { }]} -> {[join $now { }]}"
  if { [llength $was] == 0 || [llength $now] == 0 } {
    lappend first_or_last $name
  }
}
close $handle
if { [lsort $first_or_last] ne [lsort $swapped] } {
  utl::error FLW 1114 "cells that gain a first or lose a last connection: [join $first_or_last { }]; only [join $swapped { }] may"
}
utl::info FLW 1115 "[llength $first_or_last] cells gain a first or lose a last connection: [join $first_or_last { }]"

# A changed net whose wiring stays on the ECO's layers is routed anew. One that
# reaches higher keeps its wiring, less the branches to the pins it lost, and
# gets new branches to the pins it gained; the splice joins the two. A full
# reroute would move its upper layers.
set top_level [[[ord::get_db_tech] findLayer $::env(MIPGEN_ECO2_TOP_LAYER)] getRoutingLevel]
proc above_top { net } {
  global top_level
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if { [$layer getRoutingLevel] > $top_level } {
      return 1
    }
  }
  return 0
}

proc pin_line { net state iterm } {
  set line "$net $state [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  foreach item [$iterm getGeometries] {
    lassign $item layer box
    append line " [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  return $line
}

set net_lines {}
set pin_lines {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set before [dict get $changed $name]
  if { [llength $before] == 0 || ![above_top $net] } {
    lappend net_lines "$name route"
    continue
  }
  if { [llength [$net getBTerms]] > 0 } {
    utl::error FLW 1110 "$name reaches above $::env(MIPGEN_ECO2_TOP_LAYER) and has a port"
  }
  lappend net_lines "$name extend"
  set now [$net getITerms]
  foreach iterm $before {
    lappend pin_lines [pin_line $name [expr { $iterm in $now ? "keep" : "drop" }] $iterm]
  }
  foreach iterm $now {
    if { $iterm ni $before } {
      lappend pin_lines [pin_line $name add $iterm]
    }
  }
}

# the logic's pins that now read the remapped bits, for the path report
set handle [open $results/eco2_loads.txt w]
foreach bit {1 0} {
  foreach iterm $loads($bit) {
    puts $handle "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
}
close $handle

set handle [open $results/eco2_nets.txt w]
puts $handle [join $net_lines \n]
close $handle
set handle [open $results/eco2_pins.txt w]
puts $handle [join $pin_lines \n]
close $handle

# each cell used, with its distance in um to the placed cells it joins
set handle [open $results/eco2_spares.txt w]
puts $handle "# cell master x_um y_um role joins"
foreach name [lsort [dict keys $used]] {
  lassign [dict get $used $name] role cells
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  set joins {}
  foreach cell $cells {
    lappend joins [format "%s=%.2f" [string map {\\ ""} [$cell getName]] [expr { double([distance [center $inst] [center $cell]]) / $dbu }]]
  }
  puts $handle [format "%s %s %.3f %.3f {%s} {%s}" $name [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $role [join $joins " "]]
}
close $handle
utl::info FLW 1109 "[dict size $used] cells used, [dict size $changed] nets changed"

write_def $results/eco2_1_edit.def
