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

# Port buffers at the input pins
# The timing model counts the routed wire from an input pin to its first cells
# as the pin's capacitance, lumped at the pin, where flat timing sees the same
# capacitance behind the wire's resistance; the top's driver of the pin then
# reads slower on the model than flat. An input whose wire runs longer than
# the limit has its first buffer brought to the pin: its port buffer is moved
# there where that is the pin's only load, and a buffer is inserted at the pin
# otherwise. The scan enable keeps its tree, whose first buffer stands at the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set eco_port_buffers 0
set moved_port_buffers 0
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
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads [$net getITerms]
  set first [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  if {$first ne "NULL" && [regexp {^BUF} [[$first getMaster] getName]]} {
    # Lower left corner inside the die, at the pin; detailed placement legalizes it
    set master [$first getMaster]
    set left [expr {min(max($x - [$master getWidth] / 2, [$die xMin]), [$die xMax] - [$master getWidth])}]
    set bottom [expr {min(max($y - [$master getHeight] / 2, [$die yMin]), [$die yMax] - [$master getHeight])}]
    $first setLocation $left $bottom
    $first setPlacementStatus PLACED
    puts [format "eco: port buffer %s moved to %s, %.1f um of wire" [$first getName] $name $length]
    incr moved_port_buffers
  } else {
    set buffer [insert_buffer -buffer_cell $eco_port_buffer -net [get_nets [$net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name port_eco]
    set_dont_touch $buffer
    puts [format "eco: port buffer on %s, %.1f um of wire" $name $length]
    incr eco_port_buffers
  }
}
puts "eco: $moved_port_buffers port buffers moved and $eco_port_buffers inserted at pins whose wire ran over $port_wire_limit um"

# A moved cell keeps the extracted wires of its old place in the timer, so the
# moves are routed and extracted before the repair below reads their timing.
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(RESULTS)/11_eco_ports.spef
read_spef $::env(RESULTS)/11_eco_ports.spef
global_route -start_incremental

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
