# First global placement, which gives the scan flops their places for stitching

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/scan_chains.tcl

open_stage 3_scan
global_placement -density $place_density
save_stage 4_place_first
write_scan_flops $::env(RESULTS)/4_scan_flops.tsv $scan_sync_first_stage
