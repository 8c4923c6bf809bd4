# picture of a placed or routed DEF
# usage: IMAGE_DEF=x.def IMAGE_PNG=x.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(IMAGE_DEF)

# cells, macros and pins; the supply mesh and the lower layers would cover
# everything, so a routed layout shows only its wires on M5 to M7
set shown {}
if { [info exists ::env(IMAGE_ROUTED)] && $::env(IMAGE_ROUTED) } {
  set shown {M5 M6 M7}
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  if { $layer ni $shown } {
    lappend options -display_option [list Layers/$layer false]
  }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
set width [expr { [info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000 }]
save_image -width $width {*}$options $::env(IMAGE_PNG)
