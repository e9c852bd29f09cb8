# Technology, cells and macros of the kit copy, at one corner

set kit $::env(KIT)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set vt_flavors {R L SL}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $kit/lef/$macro.lef
}

# The oldest release of each group matches the LEF; the kit also ships a newer SIMPLE view at FF.
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set views [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
    read_liberty [lindex $views 0]
  }
}
foreach macro $macro_masters {
  read_liberty $kit/lib/NLDM/$macro.lib
}
