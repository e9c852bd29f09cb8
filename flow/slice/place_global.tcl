# Scan stitch and the timing-driven global placement

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/scan_chains.tcl

open_stage 4_place_first
scan_connect $::env(RESULTS)/4_scan_chains.tsv
global_placement -timing_driven -density $place_density
save_stage 5_place_global
