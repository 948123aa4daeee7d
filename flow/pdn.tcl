add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 reach the M9 straps through via stacks, and M3 to M7 carry no supply
# wires because they are kept for signals. A rail stack cannot pass an M8 strap, so M8
# straps run only over the macros, where there are no rails.
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $power_layers end]
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch_m6_m7

# MACRO GRID
# The macros' supply pins are M4 bars across the whole macro, taken up to the M9 straps.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

pdngen
