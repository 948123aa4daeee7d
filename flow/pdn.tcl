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
# Each rail stack lands a pad on M3 to M8 as wide as its cut array. Full-width arrays under
# the 0.8 um straps blocked about 20 M3 tracks at every rail, and 18,101 M3 shorts were left
# after two router passes, all under a strap. Two columns keep the pads near 0.1 um wide and
# raised the placed estimate of the worst cell drop from 0.64% to 0.98%. The narrow pads also
# keep M7 under its 640 nm width limit (M7.W.2).
# A stack's cuts share one pitch, and V8 (40 nm cuts, 57 nm apart) needs the widest, so the
# stacks take the M8-to-M9 pitch; the M6-to-M7 pitch broke V8.S.1-2 in every stack of full-3.
# In full-4 the router still left 1,358 M3 shorts and 798 M3 spacing markers against the
# stacks' pads, so each rail stack now has one cut a level, which halves its pads. A stack
# feeds about 7 uA (78.6 mW over 16,000 VDD stacks), so its cut count does not set the drop.
set rail_stack_columns 1
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch_m8_m9 -max_columns $rail_stack_columns

# MACRO GRID
# The macros' supply pins are M4 bars across the whole macro, taken up to the M9 straps.
# A stack of n columns at 114 nm lands an M5 pad (n - 1) x 114 + 24 nm wide. Five columns
# made it 480 nm, an even multiple of M5's 24 nm minimum width, which the deck forbids
# (M5.W.3: 88 markers over the RE bank and LLR macros in full-6's sign-off, from 1,336 such
# pads). Four columns give 366 nm, which passes, and keep the pads under M7's 640 nm limit.
set sram_masters [lsearch -all -inline -not -exact $macro_masters $regfile_master]
define_pdn_grid -name macros -macro -cells $sram_masters -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
set macro_stack_columns 4
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $cut_pitch_m8_m9 -max_columns $macro_stack_columns
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# REGISTER FILE GRID
# No M8 straps here. A bar stack cannot pass an M8 strap or its spacing, and the bars do not
# connect to M8, so under the macro grid only 4 of the 18 VDD bars reached M9, and the drop
# sat on the M4 between the straps and the macro's centre (VDD 4.03% in full-3's sign-off).
define_pdn_grid -name regfile -macro -cells $regfile_master -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid regfile -layers {M4 M9} -cut_pitch $cut_pitch_m8_m9 -max_columns $macro_stack_columns

pdngen
