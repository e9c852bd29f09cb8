# Setup and hold repair after the tree, at the slow and the fast corner

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/report_stage.tcl
source $::env(FLOW_COMMON)/hold_repair.tcl

# The port budgets count from the registers' mean clock arrival once the tree is built
set ::clock_tree_built 1
open_stage 6_cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_with_scan_margin $hold_margin $scan_hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 7_cts_repair
save_stage 7_cts_repair
