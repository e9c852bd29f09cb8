# Broadcast trees to the eight slices

# A net that runs from one port or driver to the same pin of all eight slices
# gets a tree of its own. A hub buffer in the middle of the spine, under or
# over its source, drives a branch buffer for each half of the die. Each
# branch drives a buffer at each of its two columns, and that buffer drives
# the column's two slices across the spine. A port's net first gets a buffer
# at the pin. Left to repair, which sizes by pin load, scan_mode got no tree
# once the slices' pins showed 0.7 fF, and reached 800 ps of slew at SS. With
# one hub driving all four columns, the routed trunk of scan_en was 418 um
# long and reached 460 ps.

proc broadcast_slices {block} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_slice([0-7])$} [$inst getName] -> index]} {
      dict set slices $index $inst
    }
  }
  if {[dict size $slices] != 8} {
    error "broadcast: [dict size $slices] slices found, 8 expected"
  }
  return $slices
}

# Each net whose loads include one pin of every slice, with those loads by slice
proc broadcast_nets {block} {
  set slices [broadcast_slices $block]
  set nets {}
  foreach iterm [[dict get $slices 0] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
        || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set loads {}
    foreach load [$net getITerms] {
      if {[regexp {^u_slice([0-7])$} [[$load getInst] getName] -> index]
          && [[$load getMTerm] getName] eq $pin} {
        dict set loads $index $load
      }
    }
    if {[dict size $loads] == 8} {
      lappend nets $net $loads
    }
  }
  return $nets
}

# Each buffer drives a net named after it with _out, since Verilog gives an
# instance and a net of one module a single name space
proc broadcast_buffer {block master name input output x y} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}

# The trees are built on the netlist before global placement, which would
# otherwise buffer these nets by their loads. Hubs start in the middle of
# their columns and take their places once the drivers are placed.
proc build_broadcast_trees {block} {
  global spine_box broadcast_hub_buffer broadcast_branch_buffer broadcast_column_buffer broadcast_port_buffer \
    keepout_halo_box
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set spine_y [expr {([lindex $spine_box 1] + [lindex $spine_box 3]) / 2.0 * $dbu}]
  set hub_master [[ord::get_db] findMaster $broadcast_hub_buffer]
  set branch_master [[ord::get_db] findMaster $broadcast_branch_buffer]
  set column_master [[ord::get_db] findMaster $broadcast_column_buffer]
  set port_master [[ord::get_db] findMaster $broadcast_port_buffer]
  set tree 0
  foreach {net loads} [broadcast_nets $block] {
    set name broadcast_$tree

    # Columns: slices c and c + 4 face each other across the spine
    set columns {}
    for {set column 0} {$column < 4} {incr column} {
      lassign [[dict get $loads $column] getAvgXY] found south_x south_y
      lassign [[dict get $loads [expr {$column + 4}]] getAvgXY] found north_x north_y
      lappend columns [expr {($south_x + $north_x) / 2.0}]
    }
    set hub_x [expr {([tcl::mathfunc::min {*}$columns] + [tcl::mathfunc::max {*}$columns]) / 2.0}]

    # A port's net first gets a buffer at the pin, in its half of the strip
    set hub_input $net
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      lassign [[lindex $bterms 0] getFirstPinLocation] found port_x port_y
      set hub_input [odb::dbNet_create $block ${name}_port_out]
      set port_buffer [broadcast_buffer $block $port_master ${name}_port $net $hub_input $port_x $port_y]
      if {$port_x < [lindex $keepout_halo_box 0] * $dbu} {
        [$block findGroup strip] addInst $port_buffer
      } else {
        [$block findGroup east_strip] addInst $port_buffer
      }
    }

    set trunk [odb::dbNet_create $block ${name}_trunk]
    broadcast_buffer $block $hub_master ${name}_hub $hub_input $trunk $hub_x $spine_y
    for {set branch 0} {$branch < 2} {incr branch} {
      set branch_net [odb::dbNet_create $block ${name}_branch_${branch}_out]
      set branch_x [expr {([lindex $columns [expr {2 * $branch}]] + [lindex $columns [expr {2 * $branch + 1}]]) / 2.0}]
      broadcast_buffer $block $branch_master ${name}_branch_$branch $trunk $branch_net $branch_x $spine_y
      foreach column [list [expr {2 * $branch}] [expr {2 * $branch + 1}]] {
        set column_net [odb::dbNet_create $block ${name}_column_${column}_out]
        broadcast_buffer $block $column_master ${name}_column_$column $branch_net $column_net \
          [lindex $columns $column] $spine_y
        foreach slice [list $column [expr {$column + 4}]] {
          set load [dict get $loads $slice]
          $load disconnect
          $load connect $column_net
        }
      }
    }
    puts "broadcast: $name for [$net getName]"
    incr tree
  }
  puts "broadcast: $tree trees"
  if {$tree == 0} {
    error "broadcast: no net reaches all eight slices"
  }
}

# After global placement each buffer goes back to its place in the spine: a
# column buffer between its two slices' pins, a branch between its two
# columns, and a hub under or over the cell or port that drives it, between
# its branches. The hub's runs to its branches then get repeaters. Without
# them the run of 160 um from the scan_mode hub to its west branch reached
# 392 ps on the routed wires (top-broadcast-3-signoff). The next
# legalisation moves them to the nearest free sites.
proc place_broadcast_trees {block} {
  global spine_box broadcast_segment broadcast_repeater_buffer
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set segment [expr {$broadcast_segment * $dbu}]
  set repeater_master [[ord::get_db] findMaster $broadcast_repeater_buffer]
  set hubs 0
  set repeaters 0
  set trees 0
  foreach inst [$block getInsts] {
    if {[string match broadcast_*_hub [$inst getName]]} {
      incr trees
    }
  }
  set spine_bottom [expr {[lindex $spine_box 1] * $dbu}]
  set spine_height [expr {([lindex $spine_box 3] - [lindex $spine_box 1]) * $dbu}]
  foreach hub [$block getInsts] {
    if {![regexp {^(broadcast_([0-9]+))_hub$} [$hub getName] -> name tree]} {
      continue
    }
    # Each tree takes a row of its own in the middle 60% of the spine.
    # With every tree on the middle row, legalisation moved column buffers
    # up to 40 um along it, and their runs to the slices grew to 136 um.
    set spine_y [expr {round($spine_bottom + $spine_height * (0.2 + 0.6 * $tree / max(1, $trees - 1)))}]
    set branches {}
    foreach trunk_load [[[$hub findITerm Y] getNet] getITerms] {
      if {![$trunk_load isInputSignal]} {
        continue
      }
      set branch [$trunk_load getInst]
      set columns {}
      foreach branch_load [[[$branch findITerm Y] getNet] getITerms] {
        if {![$branch_load isInputSignal]} {
          continue
        }
        set column [$branch_load getInst]
        set loads_x {}
        foreach load [[[$column findITerm Y] getNet] getITerms] {
          if {[$load isInputSignal]} {
            lassign [$load getAvgXY] found x y
            lappend loads_x $x
          }
        }
        set x [expr {round(([tcl::mathfunc::min {*}$loads_x] + [tcl::mathfunc::max {*}$loads_x]) / 2.0)}]
        $column setLocation $x $spine_y
        lappend columns $x
      }
      set x [expr {round(([tcl::mathfunc::min {*}$columns] + [tcl::mathfunc::max {*}$columns]) / 2.0)}]
      $branch setLocation $x $spine_y
      lappend branches $x
    }
    set source_x ""
    set input [[$hub findITerm A] getNet]
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found source_x source_y
      }
    }
    foreach bterm [$input getBTerms] {
      lassign [$bterm getFirstPinLocation] found source_x source_y
    }
    if {$source_x eq ""} {
      error "broadcast: $name has no driver"
    }
    set hub_x [expr {round(min(max($source_x, [tcl::mathfunc::min {*}$branches]), [tcl::mathfunc::max {*}$branches]))}]
    $hub setLocation $hub_x $spine_y

    # Repeaters along the spine, so that no run from the hub to a branch is
    # longer than the limit
    set trunk [[$hub findITerm Y] getNet]
    foreach trunk_load [$trunk getITerms] {
      if {![$trunk_load isInputSignal]} {
        continue
      }
      set branch [$trunk_load getInst]
      set branch_x [lindex [$branch getLocation] 0]
      set count [expr {int(ceil(abs($branch_x - $hub_x) / double($segment))) - 1}]
      set input $trunk
      for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$hub_x + ($branch_x - $hub_x) * $index / double($count + 1)}]
        set repeater_name [$branch getName]_repeater_$index
        set output [odb::dbNet_create $block ${repeater_name}_out]
        broadcast_buffer $block $repeater_master $repeater_name $input $output $x $spine_y
        set input $output
        incr repeaters
      }
      if {$count > 0} {
        $branch setDoNotTouch 0
        $trunk_load disconnect
        $trunk_load connect $input
        $branch setDoNotTouch 1
      }
    }
    incr hubs
  }
  puts "broadcast: $hubs hubs and their columns placed, $repeaters repeaters on the spine"
}

# The slices' pins that each tree reaches, through any buffer that repair put
# after its column buffers
proc broadcast_tree_pins {block} {
  set trees {}
  dict for {index slice} [broadcast_slices $block] {
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      for {set level 0} {$level < 8} {incr level} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        if {[regexp {^(broadcast_[0-9]+)_column_[0-3]$} [$driver getName] -> tree]} {
          dict lappend trees $tree "u_slice$index/[[$iterm getMTerm] getName]"
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  return $trees
}

# Slew at every input of each tree and at the slices' pins it reaches, with
# the ports' case analysis lifted, since both modes hold the scan ports
# constant. A pin over the limit, or a tree that doesn't reach all eight
# slices, stops the flow.
proc check_broadcast_trees {file limit_ps case_value} {
  set block [ord::get_db_block]
  set hubs 0
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(broadcast_[0-9]+)_} [$inst getName] -> tree]} {
      dict lappend buffers $tree [$inst getName]/A
    }
    if {[string match broadcast_*_hub [$inst getName]]} {
      incr hubs
    }
  }
  set trees [broadcast_tree_pins $block]
  if {$hubs == 0 || [dict size $trees] != $hubs} {
    error "broadcast: [dict size $trees] trees reach the slices, $hubs hubs placed"
  }
  set case_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $case_ports
  set channel [open $file w]
  set over 0
  set worst 0.0
  dict for {tree pins} $trees {
    if {[llength $pins] != 8} {
      error "broadcast: $tree reaches [llength $pins] slice pins"
    }
    set tree_worst 0.0
    set tree_worst_pin ""
    set tree_pins $pins
    if {[dict exists $buffers $tree]} {
      lappend tree_pins {*}[dict get $buffers $tree]
    }
    foreach name $tree_pins {
      set found [get_pins -quiet $name]
      if {![llength $found]} {
        set found [get_pins -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
      }
      if {[llength $found] != 1} {
        error "broadcast: pin $name not found"
      }
      set slew [expr {[get_property $found slew_max] * 1.0}]
      if {$slew > $tree_worst} {
        set tree_worst $slew
        set tree_worst_pin $name
      }
    }
    puts $channel [format "%-16s %8.1f ps  %s" $tree $tree_worst $tree_worst_pin]
    set worst [expr {max($worst, $tree_worst)}]
    if {$tree_worst > $limit_ps} {
      incr over
    }
  }
  puts $channel [format "worst %.1f ps over %d trees, limit %.1f ps, %d over" \
    $worst [dict size $trees] $limit_ps $over]
  close $channel
  set_case_analysis $case_value $case_ports
  puts [format "broadcast: worst slew %.1f ps at the slices over %d trees (limit %.1f)" \
    $worst [dict size $trees] $limit_ps]
  if {$over} {
    error "broadcast: $over trees over $limit_ps ps at the slices"
  }
}

# Reset copies
# Each slice takes its reset from a register of its own in the core reset
# unit, through an inverter. Both stand in the spine at the slice's pin, so
# that the copy's run to the slice is short and the synchronizer's net to
# the eight copies runs along the spine.
proc place_reset_copies {block} {
  global spine_box
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set south_y [expr {round(([lindex $spine_box 1] + 1.0) * $dbu)}]
  set north_y [expr {round(([lindex $spine_box 3] - 2.0) * $dbu)}]
  set copies 0
  dict for {index slice} [broadcast_slices $block] {
    set pin [$slice findITerm core_rst_n]
    lassign [$pin getAvgXY] found x y
    set y [expr {$index < 4 ? $south_y : $north_y}]
    set net [$pin getNet]
    for {set level 0} {$level < 3} {incr level} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "broadcast: core_rst_n of slice $index has no driver"
      }
      $driver setLocation [expr {round($x)}] $y
      if {[[$driver getMaster] isSequential]} {
        incr copies
        break
      }
      set net ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net eq ""} {
        error "broadcast: [$driver getName] before slice $index has no input"
      }
    }
  }
  if {$copies != 8} {
    error "broadcast: $copies reset copies found, 8 expected"
  }
  puts "broadcast: 8 reset copies placed at their slices"
}
