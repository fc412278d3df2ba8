source $::env(OBJECTS_DIR)/bumps.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps from the cells up to the bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 pairs every 2.7 um: each bank draws about 29 mW through the M7 straps over it, and the top's signals use
# under 1% of M7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0

# M8 and M9 mesh from the floorplan's bump file: VDD straps mesh_half below or left of each bump row's or
# column's centre and every mesh pitch from there, VSS straps mesh_half above or right
lassign [ord::get_core_area] core_x core_y
set strap_spacing [expr {2 * $mesh_half - $mesh_width}]
set m8_offset [expr {fmod($bump_first_y - $mesh_half - $core_y, $mesh_pitch)}]
set m9_offset [expr {fmod($bump_first_x - $mesh_half - $core_x, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $strap_spacing -pitch $mesh_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $strap_spacing -pitch $mesh_pitch -offset $m9_offset \
  -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts need 45 nm of space in the rule deck, more than the 34 nm of the LEF
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# V8 arrays at the LEF's spacing fail the layout check, so they are spread
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks: their M6 pins meet the M7 straps
define_pdn_grid -name bank -voltage_domains CORE -macro -cells rmp_bank -halo {0.5 0.5 0.5 0.5}
# V6 cuts need 45 nm of space in the rule deck, more than the 34 nm of the LEF
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# register files: their M4 pins meet the M5 straps
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid regfile -layers {M4 M5}
