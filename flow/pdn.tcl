add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# followpins below, M8 and M9 mesh above; pdn_stacks.tcl joins them with via
# stacks that keep clear of the reserved M7 tracks
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# M8 straps lie on rails of their own net, narrow enough to clear the stack pads
# on the rails of the other net beside them
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 4.842 -pitch 10.8 -offset 2.16 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width 0.4 -spacing 2.3 -pitch 5.4 -offset 1.0 \
  -extend_to_boundary

# V8 cut spacing needs more than the default array pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
