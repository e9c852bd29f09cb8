# Scan stitch and the timing-driven global placement

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/scan_chains.tcl

open_stage 4_place_first
scan_connect $::env(RESULTS)/4_scan_chains.tsv

# scan_en is constant in the functional constraints, so repair leaves it alone unless told
estimate_parasitics -placement
repair_design -case_ports
global_placement -timing_driven -density $place_density
save_stage 5_place_global
