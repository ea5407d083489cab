# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows. M5 and M6 straps run the full width and height, and the
# M6 straps are the slice's supply pins, where the top's grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 0.3 -extend_to_boundary
# Strap offsets count from the core, one row above the die.
set strap_offset [expr {$m6_offset + $strap_first * $m6_pitch - 0.27}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$strap_period * $m6_pitch}] \
    -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The SRAMs bring VDD and VSS out as M4 bars across their width, joined by the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
