# Scan stitch and the timing-driven global placement

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/scan_chains.tcl

open_stage 4_place_first
scan_connect $::env(RESULTS)/4_scan_chains.tsv

# Repair leaves the nets of constant ports alone, so the scan enable, which the
# functional constraints hold at 0, is freed while its buffer tree is built
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -density $place_density
save_stage 5_place_global
