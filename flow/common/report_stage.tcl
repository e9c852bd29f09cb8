# Slack, skew, area and electrical limits of a stage, at every corner loaded

proc report_stage {name} {
  set reports $::env(RESULTS)/reports
  file mkdir $reports
  set summary $reports/${name}_summary.txt
  report_worst_slack -max > $summary
  report_tns -max >> $summary
  report_worst_slack -min >> $summary
  report_tns -min >> $summary
  foreach corner [expr {[llength $::corners] > 1 ? $::corners : {}}] {
    set out [open $summary a]
    puts $out "corner $corner"
    close $out
    report_check_types -corner $corner -max_delay -min_delay >> $summary
  }
  report_clock_skew >> $summary
  report_design_area >> $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/${name}_setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/${name}_hold.txt
  puts [exec cat $summary]
}
