# Abstract, timing model and parasitics of the routed top at one corner

set kit $::env(KIT)
source flow/top/settings.tcl
source flow/top/libraries.tcl
read_db $::env(TOP_DB)
source flow/top/wires.tcl

# The kit has one set of RC rules, so the slow corner's session extracts for
# every corner and writes the abstract, and the others read its SPEF.
set handoff $::env(HANDOFF_VIEWS)
set spef $handoff/vrc_top.spef
if {$corner eq "SS"} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  write_abstract_lef -bloat_occupied_layers $handoff/vrc_top.lef
}
read_spef $spef

# Constraints after the wires, so that the port budgets follow the extracted clock arrivals
set ::clock_tree_built 1
read_sdc constraints/vrc_top_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name vrc_top_$corner -cell_name vrc_top $handoff/vrc_top_$corner.lib
