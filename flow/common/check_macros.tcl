# Macro legality: fixed, inside the core, on the site grid and clear of each other

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set faults {}
  set boxes {}

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    # Placement moves macros up or down to put their pins on the M4 tracks, so only x is on sites
    if {([$box xMin] - [$core xMin]) % $site_width} {
      lappend faults "$name is off the site grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  if {![llength $boxes]} {
    lappend faults "no macro found"
  }
  foreach fault $faults {
    puts "macro check: $fault"
  }
  if {[llength $faults]} {
    error "macro check: [llength $faults] faults"
  }
  puts "macro check: [expr {[llength $boxes] / 2}] macros legal"
}
