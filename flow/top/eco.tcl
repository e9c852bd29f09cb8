# vrc_top repair on extracted wires of the routed database: hold, then setup

set build $::env(TOP_BUILD)
set reports $build/reports
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
read_db $build/route.odb
source [file dirname [info script]]/wires.tcl
source [file join $::env(PNR_HOOKS) layout_options.tcl]
source $build/floorplan_plan.tcl
set ::clock_tree_built 1

# The port budgets count from the tree's mean arrival, which the constraints
# measure when they are read, so the extracted wires come first, as in
# sign-off. Read before the wires, the reference stood up to 18 ps off and
# hold repair broke setup on shreq_ready. The loads that the constraints set
# are timed right only once the wires are read again.
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]
set stage eco_before
source [file dirname [info script]]/report_stage.tcl

# Scan trees on extracted wires
# The ports are held constant in the functional constraints, so their slews
# are read with the case analysis lifted and the functional value is set
# again after. Each net of the trees whose loads see more than the limit (in
# ps) gets a buffer halfway between its driver and those loads, which it
# then drives. A net still over after three passes is reported.
proc scan_tree_nets {ports} {
  set block [ord::get_db_block]
  set nets {}
  set front {}
  foreach port $ports {
    lappend front [[$block findBTerm $port] getNet]
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $nets [$net getName]]} continue
      dict set nets [$net getName] $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  dict values $nets
}

proc repair_scan_trees {ports max_slew buffer} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  unset_case_analysis [get_ports $ports]
  set inserted 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set over_nets 0
    foreach net [scan_tree_nets $ports] {
      # The broadcast trees are designed and checked on their own
      if {[string match broadcast_* [$net getName]]} continue
      set over {}
      set sx 0
      set sy 0
      set driver ""
      foreach iterm [$net getITerms] {
        set name [string map {"\[" "\\\[" "\]" "\\\]"} [[$iterm getInst] getName]]
        set name "$name/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[get_property [get_pins $name] slew_max] > $max_slew} {
          lassign [$iterm getAvgXY] found x y
          lappend over $name
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
      }
      if {![llength $over]} continue
      incr over_nets
      if {$pass == 3} {
        puts "eco: scan tree net [$net getName] still over $max_slew ps at [llength $over] loads"
        continue
      }
      set n [llength $over]
      if {$driver ne ""} {
        lassign [$driver getAvgXY] found dx dy
      } else {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found dx dy
      }
      set x [expr {($sx / $n + $dx) / 2.0 / $dbu}]
      set y [expr {($sy / $n + $dy) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $over] -location [list $x $y] \
        -buffer_name scan_tree_buffer -net_name scan_tree_net
      puts [format "eco: scan tree net %s, %d loads over %s ps, buffer at %.1f %.1f um" \
        [$net getName] $n $max_slew $x $y]
      incr inserted
    }
    if {$over_nets == 0} break
  }
  set_case_analysis 0 [get_ports $ports]
  puts "eco: $inserted scan tree buffers inserted"
}

# Repair rounds
# Hold is repaired in the first round only. Each later round repairs setup on
# the extracted wires of the route that the round before left.
source [file dirname [info script]]/fences.tcl
set fences [strip_fences $block]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  global_route -start_incremental
  if {$round == 1} {
    # Clock leaves
    # The extracted wires stay valid across a resize, so a leaf that is still
    # over after one step takes a second.
    for {set step 1} {$step <= 2} {incr step} {
      set leaves {}
      foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $clock_leaf_max_slew} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set index [lsearch $clock_buffers [get_property [get_cells -of_objects $driver] ref_name]]
        if {$index >= 0 && $index < [llength $clock_buffers] - 1} {
          dict set leaves [get_full_name [get_cells -of_objects $driver]] [lindex $clock_buffers $index+1]
        }
      }
      dict for {leaf master} $leaves {
        replace_cell $leaf $master
      }
      puts "eco: [dict size $leaves] clock leaves resized"
    }

    # Scan trees
    # The scan-enable tree of the AHB slave met the 320 ps limit on
    # placement's estimate and reached 354 ps at SS on the routed wires
    # (top-signoff-4). A repair of the whole design here buffered 1,742 nets
    # and cost 60 ps of setup, so only the nets of the scan trees are mended.
    repair_scan_trees $scan_tree_ports $scan_tree_max_slew $scan_tree_buffer

    # Only the ends that miss are padded. Padding every end near the margin
    # took 3,080 buffers for 7 misses, and some of them broke setup on
    # shreq_ready.
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  }
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  fence_new_cells $block $fences
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
  global_connect
  write_db $build/eco.odb

  # Extraction drops the router's patches, so it follows the saved database
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules {*}$extraction_timing_options
  puts "eco: round $round, worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}
set stage eco
source [file dirname [info script]]/report_stage.tcl

# Broadcast trees at SS in both modes
source [file dirname [info script]]/broadcast.tcl
check_broadcast_trees $reports/broadcast_func.rpt $broadcast_max_slew 0
read_sdc constraints/vrc_top_shift.sdc
set_propagated_clock [all_clocks]
check_broadcast_trees $reports/broadcast_shift.rpt $broadcast_max_slew 1
