# Clock tree of the slice, with the SRAM clock pins on the register tree

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/report_stage.tcl

open_stage placed
set_dont_use $dont_use
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, clocked well ahead of the
# flops, so their pins leave the clock net here and join a register leaf below.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend macro_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "clock tree: [expr {[llength $macro_pins] / 2}] SRAM clock pins taken off"

estimate_parasitics -placement
source [file join $::env(PNR_HOOKS) clock_tree.tcl]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# Ungated leaves of the register tree
# A leaf counts only if buffers alone lead back from it to the clock port, so
# that no SRAM lands behind a clock gate.
proc ungated_leaf {net port} {
  while {1} {
    if {[$net getName] eq $port} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[string match BUF* [[$driver getMaster] getName]] && [ungated_leaf $net core_clk]} {
    dict set leaves [$net getName] [list $net {*}[$driver getLocation]]
  }
}

# SRAM clock pins onto a buffer of their own beside the nearest leaf
# The buffer takes its input from the leaf buffer's, so the SRAM is clocked with
# the flops of that leaf. On the leaf net itself the SRAM clock pins slowed the
# edges of every flop there past the clock slew limit.
set sram_buffers {}
foreach {iterm old_net} $macro_pins {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $sram_buffers [$inst getName]]} {
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach leaf_iterm [$best getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        set leaf_buffer [$leaf_iterm getInst]
      }
    }
    set index [dict size $sram_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    dict set sram_buffers [$inst getName] $net
    puts "clock tree: [$inst getName] on clkbuf_sram_$index beside [$leaf_buffer getName]"
  }
  $iterm connect [dict get $sram_buffers [$inst getName]]
}
global_connect

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 6_cts

detailed_placement
check_placement -verbose
save_stage 6_cts
