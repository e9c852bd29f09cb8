# vrc_top clock tree, and setup and hold repair at the slow and fast corners

set build $::env(TOP_BUILD)
set reports $build/reports
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
read_db $build/placed.odb
source [file dirname [info script]]/wires.tcl
source $build/floorplan_plan.tcl
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layers $clock_wire_layers
set block [ord::get_db_block]

# Tree
# core_clk and hclk enter at the north pins west of the keep-out. The slices'
# clock pins are sinks like the flops, and the tree builder takes each one's
# insertion delay from max_clock_tree_path in the slice's Liberty view, so a
# slice pin is reached earlier than a top flop by the slice's own latency.
source [file dirname [info script]]/fences.tcl
set fences [strip_fences $block]
estimate_parasitics -placement
source [file join $::env(PNR_HOOKS) clock_tree.tcl]
source [file join $::env(PNR_HOOKS) layout_options.tcl]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# Roots at the pins
# The tree builder puts the core_clk root at the top of the nearest open
# channel, 100 um from the pin, and the outside driver took 73 ps to charge
# that wire. Each root moves next to its pin, into the strip's west half.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach clock {core_clk hclk} {
  set pin [[$block findBTerm $clock] getBBox]
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    [$iterm getInst] setLocation [$pin xMin] [expr {[$pin yMin] - 2 * $row_height}]
  }
}

# The trunk from the strip runs down a channel and along the spine, and on
# global routes it read 58 fF a net where the tree had planned 36
repair_clock_nets

# hclk tree into the strip
# The tree builder keeps its buffers out of the strip's fence, and the long
# wire repair above takes the hclk root back beside them, so the whole hclk
# tree stood in the channel below the strip, 95 um from every register that
# it clocks. Each of its buffers moves to the middle of its loads, leaves
# first, and the root back beside its pin. All of them then join the fence
# with the other new cells.
proc place_at_loads {net} {
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [expr {[string match BUF* $master] ? "Y" : [string match ICG* $master] ? "GCLK" : ""}]
    if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
      set spot [place_at_loads [[$inst findITerm $output] getNet]]
      if {$output eq "Y"} {
        $inst setLocation {*}$spot
      }
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  list [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
}
set hclk_pin [$block findBTerm hclk]
place_at_loads [$hclk_pin getNet]
foreach iterm [[$hclk_pin getNet] getITerms] {
  [$iterm getInst] setLocation [[$hclk_pin getBBox] xMin] [expr {[[$hclk_pin getBBox] yMin] - 2 * $row_height}]
}
fence_new_cells $block $fences
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late gates
# The tree clocks a gate about 110 ps before the registers behind it, so its
# enable has that much less time. idx_valid, fill_valid and prim_ready reach
# gate enables from the ports at their input budget. Each gate whose enable
# still misses gets its clock one buffer later, and the buffer is kept through
# repair.
for {set round 0} {$round < $late_gate_rounds} {incr round} {
  set late_gates {}
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    if {[get_property [get_pins [get_full_name $gate]/ENA] slack_max] < 0} {
      lappend late_gates [get_full_name $gate]
    }
  }
  foreach gate $late_gates {
    set buffer [insert_buffer -buffer_cell $late_gate_buffer -load_pins [get_pins $gate/CLK] \
      -buffer_name late_gate -net_name late_gate]
    set_dont_touch $buffer
  }
  puts "clock tree: [llength $late_gates] gates clocked one buffer later"
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
source [file dirname [info script]]/report_clock.tcl
report_clock_balance $reports/cts_clock.rpt

# Repair
# The fanout limit and the case ports as in placement. Without them this
# repair merged nets of the scan enable tree, and one reached 67 scan flops
# against the floorplan check's 64 (clean-7).
set_max_fanout $max_fanout [current_design]
repair_design {*}$repair_case_options
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
fence_new_cells $block $fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_balance $reports/cts_repaired_clock.rpt
set stage cts
source [file dirname [info script]]/report_stage.tcl

write_db $build/cts.odb
