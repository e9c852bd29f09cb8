# Abstract and timing model of the slice at one corner, for the top

source $::env(FLOW_COMMON)/stage.tcl

open_stage placed
estimate_parasitics -placement

set views $::env(RESULTS)/views
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The abstract blocks every layer that the slice uses, so the top crosses it on M7 alone
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
