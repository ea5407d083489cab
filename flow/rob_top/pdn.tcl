# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails, M5 and M6 straps serve the spine's rows as in a slice. M7 straps run over the whole
# die and land on the slices' M6 strap pins. M8 and M9 carry the supply from the bumps on M9.
# Each slice draws about 81 mA through its M6 pins, which sign-off takes at the middle of
# each strap. With M8 and M9 every 21.6 um the top dropped 2.75% there, against its 2%
# share, mostly in the M6 between the nearest M7 straps and in the M7 between M8 straps.
# M8 and M9, which carry no signals, now stand twice as dense, and the M7 pairs straddle
# the middle of the east slices and pass within 2 um of the middle of the west ones. Denser
# M7 cost the spine's long wires about 75 ps.
set east_slice [lindex [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [insts_of_master rob_slice]] end]
set slice_middle [microns [[$east_slice getBBox] xCenter]]
set m7_offset [format %.3f [expr {fmod($slice_middle - 0.4, 10.752)}]]
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376 -offset [expr {0.016 + 10 * 0.064 - 0.27}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.752 -offset $m7_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 3.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 3.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays at the spacing that the kit's rules ask for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {rob_slice} -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.08

# TABLE MACROS
define_pdn_grid -name tables -voltage_domains CORE -macro -cells {fakeregfile.*} -halo $halo
add_pdn_connect -grid tables -layers {M4 M5}

pdngen
