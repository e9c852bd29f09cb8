# First global placement, which gives the scan flops their places for stitching

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/scan_chains.tcl

open_stage 3_scan

# Retire data register
# The read data of all eight slices converges on the spine's east end, the design's
# known wiring risk, so the register that drives read_data stays in a band along the
# pin edge, under its own pins. Placed by timing alone it sat 45 um below them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block retire_register]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region retire_register]
set pin_xs {}
set registers 0
foreach bterm [$block getBTerms] {
  if {![string match $retire_ports [$bterm getName]]} {
    continue
  }
  lappend pin_xs [[$bterm getBBox] xMin]

  # Back from the pin through the inverters that synthesis puts after QN, to the flop
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver getGroup] ne "NULL"} {
      break
    }
    $group addInst $driver
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      incr registers
      break
    }
    if {![regexp {^(INV|BUF|HB)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
set core [$block getCoreArea]
odb::dbBox_create $region \
  [expr {[tcl::mathfunc::min {*}$pin_xs] - round($retire_band_margin * $dbu)}] \
  [expr {[$core yMax] - round($retire_band_depth * $dbu)}] [$core xMax] [$core yMax]
puts "retire register: $registers flops held under the read_data pins"

global_placement -density $place_density
save_stage 4_place_first
write_scan_flops $::env(RESULTS)/4_scan_flops.tsv $scan_sync_first_stage
