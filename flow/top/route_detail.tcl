# vrc_top detailed route, and the parasitics of the routed wires

set build $::env(TOP_BUILD)
set reports $build/reports
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
read_db $build/route_global.odb
source [file dirname [info script]]/wires.tcl
source [file join $::env(PNR_HOOKS) layout_options.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer {*}[route_time_options $route_time_limit] -verbose 1
write_db $build/route.odb

# Extraction drops the router's patches, so it follows the saved database.
# Faults that the router left are listed, and the wires are extracted all the
# same, so that the repair after routing can start.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules {*}$extraction_fault_options
write_spef $build/route.spef
