# vrc_top floorplan: die, slices, keep-out, rows, taps, power grid and pins

set build $::env(TOP_BUILD)
source [file dirname [info script]]/settings.tcl
source $build/floorplan_plan.tcl

source [file dirname [info script]]/libraries.tcl
read_verilog $::env(TOP_NETLIST)
link_design vrc_top
source [file dirname [info script]]/wires.tcl

# Die and rows
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# Slices by master, each at the place of its number
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vrc_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "floorplan: [llength $slices] instances of vrc_slice, 8 expected"
}
foreach inst $slices {
  set name [$inst getName]
  if {![regexp {(\d+)$} $name -> number] || ![dict exists $slice_places $number]} {
    error "floorplan: no place for slice $name"
  }
  lassign [dict get $slice_places $number] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The rails stop one site short of each slice, where they touched its
# obstruction, so no cell may stand in that site
foreach inst $slices {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] \
    left bottom right top
  if {$left > 0} {
    create_blockage -region [list [expr {$left - $slice_rail_halo}] $bottom $left $top]
  }
  if {$right < $die_width} {
    create_blockage -region [list $right $bottom [expr {$right + $slice_rail_halo}] $top]
  }
}

# PLL keep-out
# Placement and every metal, M1 to M9, are blocked over the keep-out and
# its halo, so that nothing of the top lies under or next to the PLL.
lassign $keepout_halo_box x0 y0 x1 y1
create_blockage -region $keepout_halo_box
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Strip rows are split at the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > round($y0 * $dbu) && [$box yMin] < round($y1 * $dbu)} {
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set row_y [$box yMin]
    set left [$box xMin]
    set right [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {int((round($x0 * $dbu) - $left) / $site_width)}]
    set east_start [expr {int(ceil(double(round($x1 * $dbu) - $left) / $site_width)) * $site_width + $left}]
    set east_sites [expr {int(($right - $east_start) / $site_width)}]
    odb::dbRow_create $block ${name}_west $site $left $row_y $orient HORIZONTAL $west_sites $site_width
    odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
  }
}

# Taps, with one row height of halo to keep the rails off the slices' edges
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $slice_rail_halo -halo_width_y 0.27

# South strip rows
# The tap step leaves no row beside the slices that is this short, so the
# strip's rows are laid again across the die, each with a tap every
# tap_distance. The top row touches the slices and stays empty.
set strip_top [expr {round($south_strip_height * $dbu)}]
set orients {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $strip_top} {
    set site [$row getSite]
    dict set orients [$row_box yMin] [$row getOrient]
    odb::dbRow_destroy $row
  }
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && $y < $strip_top} {
    odb::dbInst_destroy $inst
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_sites [expr {round($die_width * $dbu) / $site_width}]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_step [expr {round($tap_distance * $dbu) / $site_width * $site_width}]
set tap_last [expr {($row_sites - [$tap_master getWidth] / $site_width) * $site_width}]
for {set y 0} {$y + 2 * $row_height <= $strip_top} {incr y $row_height} {
  set orient [dict get $orients $y]
  odb::dbRow_create $block STRIP_ROW_[expr {$y / $row_height}] $site 0 $y $orient HORIZONTAL $row_sites $site_width
  set taps [list 0 $tap_last]
  for {set x $tap_step} {$x < $tap_last} {incr x $tap_step} {
    lappend taps $x
  }
  foreach x $taps {
    set tap [odb::dbInst_create $block $tap_master STRIP_TAP_[expr {$y / $row_height}]_[expr {$x / $site_width}]]
    $tap setOrient $orient
    $tap setLocation $x $y
    $tap setPlacementStatus FIRM
  }
}

# The north channel under the keep-out keeps no rows. Its top is closed by
# the keep-out, so a repeater there reached the strip only by way of the
# spine, 298 um round.
foreach box $closed_channel_boxes {
  lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
  create_blockage -region $box
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= $left && [$row_box xMax] <= $right
        && [$row_box yMin] >= $bottom && [$row_box yMax] <= $top} {
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {![[$inst getMaster] isBlock] && $x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      odb::dbInst_destroy $inst
    }
  }
}


source [file dirname [info script]]/pdn.tcl

# Scan flops in place of the netlist's flops
source flow/common/scan_swap.tcl
scan_swap scan_en
global_connect

# Pins
foreach {pin layer x y width height} $pin_places {
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

write_db $build/floorplan.odb
write_def $build/floorplan.def
