name,figure,value
vrc_slice,cell_area_um2,5295.25
vrc_slice,core_area_um2,16010.9
vrc_slice,die_area_um2,16206.2
vrc_slice,excepted_endpoints,0
vrc_slice,exceptions,2
vrc_slice,hold_slack_ns,0.011871
vrc_slice,period_ns,0.937
vrc_slice,power_mw,56.8918
vrc_slice,setup_slack_ns,0.050174
vrc_slice,timed_endpoints,35836
vrc_slice,wire_length_um,239662
