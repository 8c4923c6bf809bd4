# worst setup slack at SS by path class, for reading a layout before changing it
# usage: CLASS_DEF=layout.def CLASS_SDC=func.sdc [CLASS_SPEF=slow.spef] [CLASS_PROPAGATED=1] openroad -exit -no_init scripts/report_classes.tcl
foreach name {CLASS_DEF CLASS_SDC} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    puts "FAIL $name is not set to a readable file"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner views
foreach flavor {LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_*.lib*] {
    if { ![string match *FAKE* $file] } {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(CLASS_DEF)
# port budgets count from the mean arrival once the tree is built, so the
# parasitics come before the constraints
set propagated [expr { [info exists ::env(CLASS_PROPAGATED)] && $::env(CLASS_PROPAGATED) }]
set ::clock_tree_built $propagated
if { [info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne "" } {
  read_spef $::env(CLASS_SPEF)
  set parasitics $::env(CLASS_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
read_sdc $::env(CLASS_SDC)
puts "report_classes: layout $::env(CLASS_DEF), constraints $::env(CLASS_SDC), clocks [expr { $propagated ? "propagated" : "ideal" }], parasitics $parasitics"

# classes by endpoint, first match wins
set classes {
  {level-4 running sums}   {u_reduce.l4_sum_q*}
  {level-5 running sum}    {u_reduce.l5_sum_q*}
  {encode lanes}           {u_encode.*}
  {reduce}                 {u_reduce.*}
  {lane sums}              {u_lane_sum.*}
  {unpack}                 {u_unpack.*}
  {tile input}             {u_tile_in.*}
  {cross-tile}             {u_crosstile.*}
  {stage write}            {u_stage_write.*}
  {drain}                  {u_drain.*}
  {mip output}             {u_mip_out.*}
  {configuration}          {u_cfg_core.* u_apb_regs.* u_reset_sync_*}
  {tile_* outputs}         {tile_*}
  {mip_* outputs}          {mip_*}
  {apb_* and scan outputs} {apb_* scan_*}
  {memories}               {u_psum_* u_stage_* *sram*}
}
set worst [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 150 -sort_by_slack]
puts "report_classes: [llength $paths] endpoints with under 150 ps of slack"
foreach path $paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set class other
  foreach {title patterns} $classes {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set class $title
        break
      }
    }
    if { $class ne "other" } {
      break
    }
  }
  set slack [get_property $path slack]
  dict incr count $class
  if { ![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0] } {
    set start [get_full_name [get_property $path startpoint]]
    dict set worst $class [list $slack $start $name]
  }
}
puts [format "%-24s %9s %6s  %s" class "slack ps" count "worst path"]
foreach {title patterns} [concat $classes {other {}}] {
  if { [dict exists $worst $title] } {
    lassign [dict get $worst $title] slack start end
    puts [format "%-24s %9.1f %6d  %s -> %s" $title $slack [dict get $count $title] $start $end]
  }
}

# the core reset's delay flop into the mip stream's valid
report_checks -to [get_ports mip_tvalid] -path_delay max -format full_clock_expanded -digits 1
