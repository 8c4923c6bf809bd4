# Constraints of the layout flow: the functional constraints with scan_en left
# free, so that the shift paths between scan flops are timed, and their hold
# repaired, in the same runs as the functional paths. Sign-off times each mode
# with its own constraints.
set ::mipgen_scan_free 1
source $::env(MIPGEN_ROOT)/grade1250/mipgen_1250_func.sdc

# with scan_en free, its paths into pclk registers fall under the crossing
# bound of one clk_core period. They exist only in shift mode, which sign-off
# times at 10 ns.
set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_en] -to [get_clocks pclk]
