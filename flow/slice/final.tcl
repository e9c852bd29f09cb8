# Final database and DEF, then timing on extracted parasitics

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/report_stage.tcl

set ::clock_tree_built 1
open_stage 11_eco
set_propagated_clock [all_clocks]
global_connect

# Saved ahead of the extraction, which drops the router's patches
save_stage final
write_verilog $::env(RESULTS)/final.v

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
read_spef $::env(RESULTS)/final.spef
report_stage final
