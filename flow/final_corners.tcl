# the stock report reads the parasitics for one corner only; each corner gets
# them here, and its own worst paths
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set report [file join $::env(REPORTS_DIR) 6_corners.rpt]
file delete $report
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set channel [open $report a]
    puts $channel "corner $corner, [expr { $side eq "max" ? "setup" : "hold" }]"
    close $channel
    report_checks -path_delay $side -corner $corner -group_path_count 5 -format end -digits 1 >> $report
  }
}
