# Power grid of the slice, brought out as M6 straps

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/check_supplies.tcl

open_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_m5_pitch -offset $pdn_m5_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
  -pitch $pdn_m6_pitch -offset $pdn_m6_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grids
# The macros' supply pins are M4 bars across their whole width, and the core's
# M5 straps pass over them, so each macro needs only the M4 to M5 vias.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells $macro_masters \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies {VDD VSS}

save_stage 2_pdn
