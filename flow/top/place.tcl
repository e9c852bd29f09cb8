# vrc_top placement: global placement of the top logic, repair and legal places

set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
read_db $build/floorplan.odb
source [file dirname [info script]]/wires.tcl
source [file join $::env(PNR_HOOKS) layout_options.tcl]
read_sdc $::env(TOP_SDC)
source flow/common/scan_chains.tcl

set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Strip fences
# Left free, core logic drifted into the strip, 150 um from the slices by
# wire and often round the keep-out. Each half of the strip is therefore a
# fence. The west one holds the hclk registers and the logic that feeds them
# or the AHB outputs, the east one only the buffers of its pins.
source $build/floorplan_plan.tcl
set block [ord::get_db_block]
set members {}
set pending {}
foreach cell [all_registers -clock hclk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  dict set members [$inst getName] $inst
  lappend pending $inst
}
foreach bterm [$block getBTerms] {
  if {[string match ahb_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    foreach source [[$bterm getNet] getITerms] {
      if {[$source isOutputSignal]} {
        dict set members [[$source getInst] getName] [$source getInst]
        lappend pending [$source getInst]
      }
    }
  }
}
if {![llength $pending]} {
  error "place: no hclk register found"
}

# Clock gates of the hclk registers
# A gate is no register to the timer, so the walk below passes it by. Left
# out, the held-data gate was placed in the spine, 140 um south of its
# registers, and the hclk tree that spanned the two put its buffers in a
# channel 95 um from every register it clocks.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  foreach load [$gated getITerms] {
    if {[dict exists $members [[$load getInst] getName]]} {
      dict set members [$inst getName] $inst
      lappend pending $inst
      break
    }
  }
}
while {[llength $pending]} {
  set pending [lassign $pending inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach source [$net getITerms] {
      set driver [$source getInst]
      set master [$driver getMaster]
      if {![$source isOutputSignal] || [dict exists $members [$driver getName]]
          || [$master isBlock] || [$master isSequential]} {
        continue
      }
      dict set members [$driver getName] $driver
      lappend pending $driver
    }
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip [odb::dbRegion_create $block strip]
$strip setRegionType INCLUSIVE
lassign $strip_box x0 y0 x1 y1
set keepout_west [lindex $keepout_halo_box 0]
odb::dbBox_create $strip [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($keepout_west * $dbu)}] [expr {round($y1 * $dbu)}]
set strip_cells [odb::dbGroup_create $strip strip]
dict for {name inst} $members {
  $strip_cells addInst $inst
}
puts "place: [dict size $members] cells of the hclk domain in the strip"
set keepout_east [lindex $keepout_halo_box 2]
set east_strip [odb::dbRegion_create $block east_strip]
$east_strip setRegionType INCLUSIVE
odb::dbBox_create $east_strip [expr {round($keepout_east * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set east_strip_cells [odb::dbGroup_create $east_strip east_strip]

# The south strip is kept for the south pins' buffers
set south_strip [odb::dbRegion_create $block south_strip]
$south_strip setRegionType EXCLUSIVE
odb::dbBox_create $south_strip 0 0 [expr {round([lindex $strip_box 2] * $dbu)}] \
  [expr {round($south_strip_height * $dbu)}]
set south_strip_cells [odb::dbGroup_create $south_strip south_strip]

source [file dirname [info script]]/broadcast.tcl
build_broadcast_trees $block

# Global placement
# The channels are blocked while the cells are spread and first legalised, so
# that they stay for routing. Their rows are then opened to the repeaters of
# the last repair, for the nets that cross a row of slices and find no other
# site over its height.
set channel_blockages {}
foreach box $channel_boxes {
  lappend channel_blockages [create_blockage -region $box]
}
global_placement -timing_driven -density $place_density
place_broadcast_trees $block
place_reset_copies $block

# Cells that the placer left in a fence or a channel go to legal places
# before repair plans buffers from where they stand
detailed_placement
estimate_parasitics -placement
report_worst_slack -max > $reports/place_global.rpt

# Scan chains by location
write_scan_flops $build/scan_flops.tsv $scan_sync_first_stage
exec python3 flow/common/scan_order.py --flops $build/scan_flops.tsv \
  --settings [file dirname [info script]]/settings.tcl --out $build/scan_chains.tsv >@ stdout
scan_connect $build/scan_chains.tsv

# Repair and legal places
source [file dirname [info script]]/fences.tcl
set fences [strip_fences $block]

# Port buffers
# Both direction flags are given, since without them ports whose outside the
# constraints describe are left unbuffered, and sign-off wants a buffer at
# every port that switches.
buffer_ports -inputs -outputs

# The port buffers stay through repair. Timing-driven placement has already
# buffered some ports, so a port's buffer is the one cell on its net.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# South port buffers
# Every south pin's buffer moves into the strip of rows under the south
# slices, right above its pin, so that the run across a slice starts or ends
# at a buffer next to the pin. The input buffers, which drive that run, are
# made stronger.
set moved 0
set south_buffer [[ord::get_db] findMaster $south_port_buffer]
foreach bterm [$block getBTerms] {
  set pin [$bterm getBBox]
  set net [$bterm getNet]
  if {[$pin yMin] > 0 || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      continue
    }
    $inst setLocation [$pin xMin] 0
    $south_strip_cells addInst $inst
    if {[$bterm getIoType] eq "INPUT"} {
      $inst setDoNotTouch 0
      $inst swapMaster $south_buffer
      $inst setDoNotTouch 1
    }
    incr moved
  }
}
puts "place: $moved port buffers moved into the south strip"

# scan_en is constant in the functional constraints, so repair leaves its
# tree out unless told. No net of the tree may drive more than 64 pins, and
# a fanout limit just under that holds every net to it.
set_max_fanout $max_fanout [current_design]
repair_design {*}$repair_case_options
fence_new_cells $block $fences
detailed_placement

# Repair again after legalising, which moved some repeaters far from the
# places where repair had planned them
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Buffer chains
# Rounds of repair leave runs of buffers in series, each driving only the
# next one, which cost up to 120 ps on the paths from the slices' scan
# outputs. Every such buffer is removed, and the nets are repaired again for
# slew and for timing.
set chained {}
foreach inst [$block getInsts] {
  set input [$inst findITerm A]
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]
      || [set net [$input getNet]] eq "NULL" || [llength [$net getBTerms]]
      || [llength [$net getITerms]] != 2} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[$driver getMaster] getName]]} {
      lappend chained [$inst getName]
    }
  }
}
puts "place: [llength $chained] buffers in series removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_design {*}$repair_case_options
repair_timing -setup -repair_tns 100
fence_new_cells $block $fences
detailed_placement

# Last repairs on legal places, mostly by sizing. Each round has found
# tens of picoseconds on the paths that cross a row of slices.
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  fence_new_cells $block $fences
  detailed_placement
}
improve_placement
check_placement -verbose

estimate_parasitics -placement
source [file dirname [info script]]/report_place.tcl

write_db $build/placed.odb
write_def $build/placed.def
