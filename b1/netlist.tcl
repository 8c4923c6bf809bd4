read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set results $::env(RESULTS_DIR)
read_def $results/6_final.def
write_verilog $results/6_final.v
write_db $results/6_final.odb
