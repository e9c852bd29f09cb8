# Timing of a stage after the tree, the worst of the corners and each corner's worst ends

set summary $reports/${stage}_summary.rpt
report_worst_slack -max > $summary
report_tns >> $summary
report_worst_slack -min >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
foreach corner $corners {
  set channel [open $summary a]
  puts $channel "corner $corner"
  close $channel
  report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end >> $summary
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end >> $summary
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $reports/${stage}_paths.rpt
report_design_area >> $summary
