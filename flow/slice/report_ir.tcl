# Static IR drop estimate of the placed slice at the typical corner

source $::env(FLOW_COMMON)/stage.tcl

open_stage placed
estimate_parasitics -placement

# Activity 0.2 stands in for the workload until the routed design has one
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
foreach {master milliwatts} [list $data_master $data_macro_mw $tag_master $tag_macro_mw] {
  foreach inst [get_cells -filter "ref_name == $master"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$milliwatts * 1e-3}]
  }
}

set reports $::env(RESULTS)/reports
report_power > $reports/placed_power.txt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/placed_ir_$net.csv
}
