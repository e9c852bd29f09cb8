# Macros, pins and tap cells of the slice

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/check_macros.tcl

open_stage 1_1_init

# Macros and pins from the placement script
source $::env(RESULTS)/1_2_place.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# Rows are cut around the macros, so the halo keeps cells off their pins
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

save_stage 1_floorplan
