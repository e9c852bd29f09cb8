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

# Port buffers at long input wires
# The timing model counts the routed wire from an input pin to its first cells
# as the pin's capacitance, which the top then drives. The scan enable keeps
# its tree, whose first buffer stands at the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $name in {core_clk scan_en} || $net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
  if {$length <= $port_wire_limit} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell $eco_port_buffer -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name port_eco]
  set_dont_touch $buffer
  puts [format "eco: port buffer on %s, %.1f um of wire" $name $length]
  incr eco_port_buffers
}
puts "eco: $eco_port_buffers port buffers at pins whose wire ran over $port_wire_limit um"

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
