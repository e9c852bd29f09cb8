# vrc_top fill, supplies and the final database

set build $::env(TOP_BUILD)
set reports $build/reports
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
read_db $build/eco.odb
source [file dirname [info script]]/wires.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
