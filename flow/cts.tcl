# clock wires are priced as M5, which the tree is routed on, not the platform's
# average layer
set_wire_rc -clock -layer M5

# the memories' clock pins leave the register tree here and join it again, at an
# earlier tap, in post_cts.tcl: their inputs need about 50 ps of hold, which an
# early clock gives without chains of hold buffers
set block [ord::get_db_block]
set ::mipgen_macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }

  # the clock pin is the input whose net also reaches register clock pins
  set clock_pin NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" } {
      continue
    }
    foreach other [$net getITerms] {
      if { [[$other getMTerm] getSigType] eq "CLOCK" } {
        set clock_pin $iterm
        break
      }
    }
    if { $clock_pin ne "NULL" } {
      break
    }
  }
  if { $clock_pin eq "NULL" } {
    utl::error FLW 961 "[$inst getName] has no clock"
  }

  set net [$clock_pin getNet]
  lappend ::mipgen_macro_clocks [list [$inst getName] [[$clock_pin getMTerm] getName] [$net getName]]
  $clock_pin disconnect
}
utl::info FLW 962 "[llength $::mipgen_macro_clocks] memory clock pins held back from the tree"
