# Constraints of the layout flow: the functional constraints with scan_en left
# free, so that the shift paths between scan flops are timed, and their hold
# repaired, in the same runs as the functional paths. Sign-off times each mode
# with its own constraints.
set ::mipgen_scan_free 1
source $::env(MIPGEN_ROOT)/constraints/mipgen_func.sdc
