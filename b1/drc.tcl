read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set results $::env(RESULTS_DIR)

# B0 and the patched layout, each checked in the box around the changed nets
set handle [open $results/eco2_box.txt]
set box [read -nonewline $handle]
close $handle

read_def $::env(MIPGEN_ECO2_CHECK_DEF)
drt::check_drc -box $box -output_file $::env(MIPGEN_ECO2_CHECK_REPORT)
