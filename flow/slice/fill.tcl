# Filler cells in every gap of the rows

source $::env(FLOW_COMMON)/stage.tcl

set ::clock_tree_built 1
open_stage 9_route
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage 10_fill
