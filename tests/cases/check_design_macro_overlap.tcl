# Moves one tag macro onto its neighbour in the column
set tags {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend tags $inst
  }
}
lassign [[lindex $tags 1] getLocation] x y
[lindex $tags 0] setPlacementStatus PLACED
[lindex $tags 0] setLocation $x [expr {$y + 1000}]
[lindex $tags 0] setPlacementStatus FIRM
