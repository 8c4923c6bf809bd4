# placed layout: legal cells and macros, every supply pin on a connected grid
# usage: CHECK_DEF=placed.def openroad -exit -no_init scripts/check_placed.tcl
if { ![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)] } {
  puts "FAIL CHECK_DEF is not set to a readable file"
  exit 1
}
set failures 0

# libraries and layout
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]

# standard cells on legal sites
if { [catch { check_placement -verbose } message] } {
  puts "FAIL check_placement: $message"
  incr failures
} else {
  puts "ok   check_placement"
}

# macros inside the core, placed, on the manufacturing grid, apart
set before $failures
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isPlaced] } {
    puts "FAIL macro $name is not placed"
    incr failures
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      puts "FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr failures
    }
  }
}
if { [llength $macros] != 8 } {
  puts "FAIL [llength $macros] macros placed where the block has 8"
  incr failures
} elseif { $failures == $before } {
  puts "ok   8 macros inside the core, on grid, apart"
}

# supplies: every supply pin on its net, and each net in one piece
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    puts "FAIL no supply net $net_name"
    incr failures
    continue
  }
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach term [[$inst getMaster] getMTerms] {
      if { [$term getSigType] ne [$net getSigType] } {
        continue
      }
      set iterm [$inst getITerm $term]
      if { [$iterm getNet] ne $net } {
        incr unconnected
      }
    }
  }
  if { $unconnected } {
    puts "FAIL $unconnected supply pins are not on $net_name"
    incr failures
  }
  if { [catch { check_power_grid -net $net_name } message] } {
    puts "FAIL check_power_grid $net_name: $message"
    incr failures
  } else {
    puts "ok   $net_name connected"
  }
}

if { $failures } {
  puts "check_placed: $failures failed"
  exit 1
}
puts "check_placed: passed"
