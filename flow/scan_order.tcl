# scan chains are reordered once the clock tree stands, so that flops on one
# clock leaf net follow each other: a shift path between two such flops has no
# skew and no derated clock path of its own, and needs no hold buffer
set block [ord::get_db_block]

# next scan flop of a chain, behind the buffers and inverter pairs that repair
# may have put on the net
proc mipgen_next_scan_flop { net } {
  set queue [list [list $net 0]]
  for { set step 0 } { $step < 64 && [llength $queue] > 0 } { incr step } {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] eq "SI" && !$inverted } {
        return $inst
      }
      if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend queue [list $output [expr { $inverted ^ [regexp {^(INV|CKINV)} $master] }]]
        }
      }
    }
  }
  return NULL
}

set chains {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    dict set chains $index [$bterm getNet]
  }
}

set moved 0
set joins_before 0
set joins_after 0
foreach index [lsort -integer [dict keys $chains]] {
  set port_net [dict get $chains $index]

  # walk the chain as stitched
  set order {}
  set seen {}
  set net $port_net
  while { 1 } {
    set flop [mipgen_next_scan_flop $net]
    if { $flop eq "NULL" || [dict exists $seen [$flop getName]] } {
      break
    }
    dict set seen [$flop getName] 1
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  if { [llength $order] < 2 } {
    utl::error FLW 971 "scan chain $index has [llength $order] flops"
  }

  # group by clock net in order of first appearance; the last flop stays last,
  # since the stitching chose it to be no synchronizer's first stage
  set last [lindex $order end]
  set groups {}
  foreach flop [lrange $order 0 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set reordered [concat {*}[dict values $groups] [list $last]]

  set previous_clock ""
  foreach flop $order {
    set clock [[[$flop findITerm CLK] getNet] getName]
    if { $clock ne $previous_clock } {
      incr joins_before
    }
    set previous_clock $clock
  }
  set previous_clock ""
  foreach flop $reordered {
    set clock [[[$flop findITerm CLK] getNet] getName]
    if { $clock ne $previous_clock } {
      incr joins_after
    }
    set previous_clock $clock
  }

  # stitch again, each scan input straight on the previous flop's output
  set source $port_net
  for { set i 0 } { $i < [llength $reordered] } { incr i } {
    set flop [lindex $reordered $i]
    set scan_in [$flop findITerm SI]
    if { [$scan_in getNet] ne $source } {
      $scan_in disconnect
      $scan_in connect $source
      incr moved
    }
    set source [[$flop findITerm QN] getNet]
  }
}

# buffers and inverters left driving nothing
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0) } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    set again 1
  }
}
utl::info FLW 972 "scan chains reordered by clock net: $moved scan inputs moved, clock changes along the chains $joins_before before and $joins_after after, $removed idle buffers and inverters removed"
