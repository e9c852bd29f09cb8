# Slew and hold repair on extracted wires of the routed slice, then an incremental route

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/report_stage.tcl
source $::env(FLOW_COMMON)/hold_repair.tcl

# Extracted wires are faster than the placement and global-route estimates,
# so hold that was met there misses here and is repaired once more on them.
set ::clock_tree_built 1
open_stage 10_fill
set_propagated_clock [all_clocks]
set_dont_use $dont_use
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(RESULTS)/10_fill.spef
read_spef $::env(RESULTS)/10_fill.spef
report_stage 11_eco_before

remove_fillers
global_route -start_incremental

# Inputs whose wire runs far into the slice get a port buffer at the pin.
# buffer_ports, at detailed placement, passes over an input whose only load is
# already a buffer, and the design repair before global placement had buffered
# some fill_data inputs, whose buffers the placer drew up to 95 um into the
# slice. The wire to such a buffer hangs on the port: the slice's timing model
# lumps it into the pin's capacitance (up to 21 fF), where the top's driver sees
# it unshielded, and the model read one input 14.3 ps slower than flat timing
# at SS. A buffer at the pin keeps the wire inside the model's arcs. This is
# done here, on the routed slice, so that no earlier stage moves.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set far_port_buffers 0
foreach port [all_inputs] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {[get_full_name $port] in $clock_sources || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  # buffer_ports's own buffers are held by dont-touch, wherever legalization put them
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] isDoNotTouch]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set farthest 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found lx ly
    set farthest [expr {max($farthest, abs($lx - $x) + abs($ly - $y))}]
  }
  if {$farthest <= $port_wire_limit * $dbu} {
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set buffer [insert_buffer -buffer_cell $port_buffer -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buffer -net_name port_buffer_net]
  [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
  $net setDoNotTouch 1
  incr far_port_buffers
}
puts "eco: $far_port_buffers port buffers at pins whose wire ran over $port_wire_limit um"

# Repair skips nets under case analysis, so the scan enable, held at 0 in the
# functional constraints, is freed while the slew of its tree is repaired
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_hold_with_scan_margin $hold_margin $scan_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
filler_placement $filler_cells
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(RESULTS)/11_eco.spef
read_spef $::env(RESULTS)/11_eco.spef
report_stage 11_eco
save_stage 11_eco
