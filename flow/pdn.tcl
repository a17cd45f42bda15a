# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
set strap_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_offset 0.513
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the mesh is a grid of its own because M8 runs parallel to M6 and meets it only through M9.
# Each M8 strap is centred between two M6 strap pairs, so that the stacked vias from M6 to M9
# keep the wide-metal spacing of M8 from it.
set mesh_width 1.6
set mesh_pitch [expr {2 * $strap_pitch}]
set mesh_spacing [expr {$strap_pitch - $mesh_width}]
set pair_top [expr {$m6_offset + 1.5 * $m6_width + $m6_spacing}]
set pair_bottom [expr {$m6_offset - 0.5 * $m6_width}]
set m8_offset [expr {($pair_top + $pair_bottom + $strap_pitch) / 2}]
define_pdn_grid -name mesh -voltage_domains CORE -pins M9
add_pdn_stripe -grid mesh -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid mesh -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
# cut pitches widened to the kit's via spacing above M6
add_pdn_connect -grid mesh -layers {M6 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid from the M4 supply pins
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macro -layers {M4 M5}
