# Abstract, timing model, netlist and parasitics of the routed slice at one corner, for the top

source $::env(FLOW_COMMON)/stage.tcl

set ::clock_tree_built 1
open_stage final
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/final.spef

set views $::env(RESULTS)/views
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The abstract blocks every layer that the slice uses, so the top crosses it on M7 alone
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  file copy -force $::env(RESULTS)/final.spef $views/$design.spef
}
