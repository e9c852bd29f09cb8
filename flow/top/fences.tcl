# Strip fences for the cells that repair adds

# New cells join no group, so those that repair puts into a fence, such as
# the buffers of the north ports, are added to it before legalising. Older
# cells that the placer left there are core logic and must leave it.
proc fence_new_cells {block fences} {
  global placed
  lassign $fences west_group east_group bottom west_end east_start
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
      continue
    }
    dict set placed $name 1
    lassign [$inst getLocation] x y
    if {$y < $bottom} {
      continue
    }
    if {$x < $west_end} {
      $west_group addInst $inst
    } elseif {$x >= $east_start} {
      $east_group addInst $inst
    }
  }
}

# Groups and bounds of both halves of the strip, and every cell so far as placed
proc strip_fences {block} {
  global placed strip_box keepout_halo_box
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
  }
  list [$block findGroup strip] [$block findGroup east_strip] \
    [expr {round([lindex $strip_box 1] * $dbu)}] \
    [expr {round([lindex $keepout_halo_box 0] * $dbu)}] \
    [expr {round([lindex $keepout_halo_box 2] * $dbu)}]
}
