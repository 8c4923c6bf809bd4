source $::env(MIPGEN_ROOT)/grade1250/floorplan.tcl

# the flow's tie repair, which runs next, gives every load a new tie named after
# it; dont_touch keeps the metal-revision ties and their nets for a metal ECO
set block [ord::get_db_block]
for { set bit 0 } { $bit < 8 } { incr bit } {
  set name "u_apb_regs.g_metal_revision\[$bit\].u_bit.g_low.u_tie"
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 980 "metal-revision tie $name is missing from the netlist"
  }
  set net [[$inst findITerm L] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 981 "metal-revision tie $name drives no net"
  }
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
}
utl::info FLW 982 "8 metal-revision ties and their nets set dont_touch"
