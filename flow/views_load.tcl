# one corner's libraries and the saved layout, for the hand-off views
set platform $::env(VIEWS_PLATFORM)
set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_DB)

source [file join [file dirname [info script]] views_libraries.tcl]

read_db $database
set block [ord::get_db_block]

# every cell has timing, except taps, fillers and end caps
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {[llength [get_lib_cells -quiet */$master]]} {
    continue
  }
  set type [[[ord::get_db] findMaster $master] getType]
  if {$type ni {CORE_WELLTAP CORE_SPACER} && ![string match ENDCAP* $type]} {
    error "views: $master ($type) has no library at $corner"
  }
  lappend physical_only $master
}

# A net named after a port but not on it (the tie cells that synthesis left on
# the scan outputs, which the stitched chains now drive) would read as the
# port's own net in a SPEF. It is renamed as the netlist writer names it, so
# that the netlist and the SPEF agree.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} {
    continue
  }
  set name net_[string map {[ _ ] _} [$bterm getName]]
  if {[$block findNet $name] ne "NULL" || ![$net rename $name]} {
    error "views: can't rename net [$bterm getName] to $name"
  }
}

# stages from 4 on have a clock tree
set ::clock_tree_built [expr {[scan [file tail $database] %d] >= 4}]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
