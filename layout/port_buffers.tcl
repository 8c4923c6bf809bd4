source $::env(MIPGEN_FLOW_DIR)/post_cts.tcl

# Every input of the tile, mip and apb interfaces gets a buffer beside its pin
# where it reaches other cells directly. The buffer is kept from later repair,
# which would otherwise take it out again.
set block [ord::get_db_block]
set cell $::env(MIPGEN_PORT_BUFFER_CELL)
set buffered {}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] ne "INPUT" || ![regexp {^(tile|mip|apb)_} $name] } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      set direct 1
    }
  }
  if { !$direct } {
    continue
  }

  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [$net getName]]
  lappend buffered $name
}

if { [llength $buffered] > 0 } {
  detailed_placement
  check_placement -verbose
}
utl::info FLW 970 "input ports buffered after the tree: [llength $buffered] ([join $buffered { }])"
