# clk_core insertion held to A0's
# The top balances its clock to A0's mean clk_core arrival, and the tree builder's
# insertion moves by 20 ps or more with small changes of placement (the first
# spare layouts gave 233.9 and 257.5 ps at sign-off against A0's 255.7). Buffers
# ahead of the root make up what this tree lacks against A0's mean at this stage,
# measured the same way on A0's tree, before the memories and repair are placed
# against it.
proc b0_mean_arrival { } {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if { ![regexp {^(DFF|SDF)} [get_property $cell ref_name]] || [string match spare_* [get_full_name $cell]] } {
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] == 0 || [get_full_name [lindex $clocks 0]] ne "clk_core" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 1010 "no clk_core register with a clock arrival"
  }
  return [expr { $sum / $count }]
}

set target $::env(MIPGEN_CLOCK_MEAN_TARGET)
set step $::env(MIPGEN_CLOCK_PAD_STEP)
set block [ord::get_db_block]
set root [$block findInst clkbuf_0_clk_core]
if { $root eq "NULL" } {
  utl::error FLW 1011 "no root buffer clkbuf_0_clk_core"
}
set box [$root getBBox]
set location [list [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }]]

estimate_parasitics -placement
set mean [b0_mean_arrival]
utl::info FLW 1012 [format "clk_core mean register arrival %.1f ps after the tree, A0's %.1f ps" $mean $target]
set pads 0
while { $target - $mean > $step / 2.0 && $pads < 6 } {
  insert_buffer -buffer_cell $::env(MIPGEN_CLOCK_PAD_CELL) -load_pins [list clkbuf_0_clk_core/A] \
    -location $location -buffer_name clock_pad -net_name clock_pad
  incr pads
  estimate_parasitics -placement
  set mean [b0_mean_arrival]
}
if { $pads > 0 } {
  detailed_placement
}
utl::info FLW 1013 [format "%d buffers ahead of the clk_core root, mean register arrival %.1f ps" $pads $mean]

source $::env(MIPGEN_FLOW_DIR)/post_cts.tcl

estimate_parasitics -placement
utl::info FLW 1014 [format "clk_core mean register arrival %.1f ps with the memories hung and repair done" [b0_mean_arrival]]
