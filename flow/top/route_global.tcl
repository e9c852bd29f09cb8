# vrc_top global route on M2 to M7, and repair on the routed estimates

set build $::env(TOP_BUILD)
set reports $build/reports
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
read_db $build/cts.odb
source [file dirname [info script]]/wires.tcl
source $build/floorplan_plan.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]

global_route -congestion_report_file $reports/route_global_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
set stage route_global_first
source [file dirname [info script]]/report_stage.tcl

# Repair
source [file dirname [info script]]/fences.tcl
set fences [strip_fences $block]
# Hold is left to the repair on extracted wires after routing. On these
# estimates the tree read 130 ps of hold misses at FF that the tree stage
# had met, and their repair took 12,700 buffers and most of the setup slack.
# No slew repair here: on routed estimates it buffered 12,000 nets, many of
# them over the slices, where the buffers then stood far off their wires.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
fence_new_cells $block $fences
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_global_repair_congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
set stage route_global
source [file dirname [info script]]/report_stage.tcl
write_db $build/route_global.odb
