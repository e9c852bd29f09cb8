# Global route on M2 to M6, with repair on the routed estimates

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/report_stage.tcl
source $::env(FLOW_COMMON)/hold_repair.tcl

set ::clock_tree_built 1
open_stage 7_cts_repair
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set reports $::env(RESULTS)/reports
file mkdir $reports

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
global_route -congestion_report_file $reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 8_route_global_first

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_with_scan_margin $hold_margin $scan_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 8_route_global
save_stage 8_route_global
