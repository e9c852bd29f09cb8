# Outline, rows and tracks of the slice

source $::env(FLOW_COMMON)/stage.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_top_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_bottom_margin $core_right $core_top]
source $kit/openRoad/make_tracks.tcl

save_stage 1_1_init
