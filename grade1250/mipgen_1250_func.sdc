# mipgen's constraints with clk_core at 800 ps; port budgets keep their
# absolute values, and scan ports, reset and crossing bounds follow the period

# clk_core
create_clock -name clk_core -period 800 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pclk
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan logic is idle in functional mode: shift enable off, reset synchronizers in use.
# The layout flow reads these constraints through mipgen_flow.sdc, which leaves
# scan_en free, so that placement and repair also see the shift paths and fix
# their hold. scan_mode stays held there too: it only bypasses the reset
# synchronizers, and a free scan_mode times the reset ports into the outputs
# they gate.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::mipgen_scan_free] || !$::mipgen_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports mip_* -filter "direction == output"]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they carry twice the derate
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# tile stream, west edge
set tile_inputs [get_ports tile_* -filter "direction == input"]
set tile_outputs [get_ports tile_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 400 $tile_inputs
set_input_delay {*}$core_outside -min 0 $tile_inputs
set_output_delay {*}$core_outside -max 400 $tile_outputs
set_output_delay {*}$core_outside -min 0 $tile_outputs

# mip stream, east edge
set mip_inputs [get_ports mip_* -filter "direction == input"]
set mip_outputs [get_ports mip_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 445 $mip_inputs
set_input_delay {*}$core_outside -min 0 $mip_inputs
set_output_delay {*}$core_outside -max 445 $mip_outputs
set_output_delay {*}$core_outside -min 0 $mip_outputs

# apb, south edge
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan, half the period of the chain's clock
# chains 0 to 15 and both scan controls belong to clk_core, chain 16 to pclk
set core_scan_inputs [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set apb_scan_input [get_ports {scan_in[16]}]
set apb_scan_output [get_ports {scan_out[16]}]
set_input_delay {*}$apb_outside -max 2500 $apb_scan_input
set_input_delay {*}$apb_outside -min 0 $apb_scan_input
set_output_delay {*}$apb_outside -max 2500 $apb_scan_output
set_output_delay {*}$apb_outside -min 0 $apb_scan_output

# asynchronous resets
# each reset port is asynchronous to both clocks, so its delay is bounded to one period
# of the clock it resets, and its removal check is left to the reset synchronizer
set_max_delay -ignore_clock_latency 800 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clock domain crossings
# every crossing ends in a two-flop synchronizer or in data held under a synchronized
# qualifier, so its delay is bounded to one clk_core period and its hold check is dropped
set_max_delay -ignore_clock_latency 800 -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
