# vrc_top power grid: rails, M7, M8 and M9 straps, and the slices' M6 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset $m8_strap_offset

# Each M9 pair is centred on a bump column
set m9_offset [expr {$bump_offset_x - $m9_strap_width - $m9_strap_spacing / 2.0}]
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch $m9_strap_pitch -offset $m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

define_pdn_grid -name slice -macro -cells vrc_slice -voltage_domains CORE -halo $slice_rail_halo
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen
