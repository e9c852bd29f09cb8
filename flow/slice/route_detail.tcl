# Detailed route and antenna check

source $::env(FLOW_COMMON)/stage.tcl

set ::clock_tree_built 1
open_stage 8_route_global
set reports $::env(RESULTS)/reports
file mkdir $reports

detailed_route -output_drc $reports/9_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -verbose 1

# The kit has no antenna rules, so this is expected to find nothing
set antennas [check_antennas -report_file $reports/9_antenna.rpt]
puts "antenna check: $antennas nets"

save_stage 9_route
