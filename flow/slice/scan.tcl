# Scan flops in place of the netlist's flops

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/scan_swap.tcl

open_stage 2_pdn
scan_swap scan_en
global_connect
save_stage 3_scan
