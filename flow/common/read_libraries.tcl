# Technology, cells and macros of the kit copy, at one corner or at those that CORNERS lists

set kit $::env(KIT)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set vt_flavors {R L SL}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $kit/lef/$macro.lef
}

# The oldest release of each group matches the LEF; the kit also ships a newer SIMPLE view at FF.
# The macros have a typical view only, which every corner takes.
foreach library_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set views [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${library_corner}_nldm_*.lib*]]
      read_liberty {*}$corner_option [lindex $views 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $kit/lib/NLDM/$macro.lib
  }
}
