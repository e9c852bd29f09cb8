# Placed timing at the slow corner, with the known risks by name

set reports $::env(TOP_BUILD)/reports

report_worst_slack -max > $reports/place_summary.rpt
report_tns >> $reports/place_summary.rpt
report_worst_slack -min >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  >> $reports/place_summary.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $reports/place_paths.rpt

# Read buses from the eight slices towards the east edge
report_checks -path_delay max -from [get_pins u_slice*/read_data*] -group_path_count 3 \
  -fields {fanout} -digits 1 > $reports/place_risk_read_buses.rpt
report_checks -path_delay max -to [get_ports prim_*] -group_path_count 3 \
  -fields {fanout} -digits 1 >> $reports/place_risk_read_buses.rpt

# North side split by the keep-out
report_checks -path_delay max -from [get_ports {ahb_* hresetn}] -group_path_count 3 \
  -fields {fanout} -digits 1 > $reports/place_risk_north.rpt
report_checks -path_delay max -to [get_ports {ahb_*}] -group_path_count 3 \
  -fields {fanout} -digits 1 >> $reports/place_risk_north.rpt
report_checks -path_delay max -from [get_clocks hclk] -to [get_clocks core_clk] \
  -group_path_count 3 -digits 1 >> $reports/place_risk_north.rpt

# Fill broadcast to the queue's compare sites
report_checks -path_delay max -from [get_pins u_slice*/bcast_*] -group_path_count 3 \
  -fields {fanout} -digits 1 > $reports/place_risk_fill_broadcast.rpt
report_checks -path_delay max -from [get_ports fill_*] -group_path_count 3 \
  -fields {fanout} -digits 1 >> $reports/place_risk_fill_broadcast.rpt

report_design_area > $reports/place_area.rpt
