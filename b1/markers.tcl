# rule check on a DEF read into a fresh session, or on a database
if { [info exists ::env(MIPGEN_MARKERS_ODB)] } {
  read_db $::env(MIPGEN_MARKERS_ODB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(MIPGEN_MARKERS_DEF)
}

# The die is checked in abutting vertical strips, because one check over the
# whole die took 21.7 GB. A marker on a strip edge can come twice and is kept once.
set strips 1
if { [info exists ::env(MIPGEN_MARKERS_STRIPS)] } {
  set strips $::env(MIPGEN_MARKERS_STRIPS)
}
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set report $::env(MIPGEN_MARKERS_REPORT)
set start [clock seconds]

set markers {}
set seen [dict create]
for {set strip 0} {$strip < $strips} {incr strip} {
  set left [expr {[$die xMin] + $width * $strip / $strips}]
  set right [expr {[$die xMin] + $width * ($strip + 1) / $strips}]
  set part $report.strip$strip
  drt::check_drc -box [list $left [$die yMin] $right [$die yMax]] -output_file $part

  set handle [open $part]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  file delete $part
  foreach {rule sources box} $lines {
    set marker [join [list $rule $sources $box] "\n"]
    if { ![dict exists $seen $marker] } {
      dict set seen $marker 1
      lappend markers $marker
    }
  }
}

set handle [open $report w]
foreach marker $markers {
  puts $handle $marker
}
close $handle
puts "markers: [llength $markers] in $strips strips, checked in [expr {[clock seconds] - $start}] s"
