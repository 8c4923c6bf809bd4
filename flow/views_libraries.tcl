# the cells in each flavor at one corner, and the memories' typical view at every corner
foreach vt $::env(VIEWS_FLAVORS) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "views: expected one $group $vt library at $corner, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro $::env(VIEWS_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
