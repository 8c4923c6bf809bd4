# the memories' clock pins leave the register tree here and join it again, at an
# earlier tap, in post_cts.tcl: their inputs need about 50 ps of hold, which an
# early clock gives without chains of hold buffers
set block [ord::get_db_block]
set ::mipgen_macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if { $net eq "NULL" } {
    utl::error FLW 961 "[$inst getName] has no clock"
  }
  lappend ::mipgen_macro_clocks [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
utl::info FLW 962 "[llength $::mipgen_macro_clocks] memory clock pins held back from the tree"
