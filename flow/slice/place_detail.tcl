# Port buffers, repair and detailed placement of the slice

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/report_paths.tcl

open_stage 5_place_global
set_dont_use $dont_use
estimate_parasitics -placement

buffer_ports -buffer_cell $port_buffer

# Sign-off wants a buffer at every port that switches, so repair must not take them out
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $port_buffer} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "port buffers: $port_buffers kept"

# Scan enable tree
# The buffers of the tree built before global placement are held from here on.
# Left to the setup repair below, the tree lost buffers and one of its nets
# reached 66 flops, over the 64 that the floorplan check allows. Its nets stay
# free, so that the ECO can still repair their slew.
set tree_buffers 0
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr tree_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "scan enable: $tree_buffers buffers kept"

repair_design
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement -verbose
global_connect

# Timing at the slow corner
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
file mkdir $reports
report_worst_paths $reports/placed_worst.tsv -group_path_count 20 -endpoint_path_count 1
report_worst_paths $reports/placed_tag_compare.tsv \
  -from [get_cells -filter "ref_name == $tag_master"] -group_path_count 10 -endpoint_path_count 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/placed_paths.txt
report_worst_slack -max > $reports/placed_summary.txt
report_tns >> $reports/placed_summary.txt
report_worst_slack -min >> $reports/placed_summary.txt
report_design_area >> $reports/placed_summary.txt

save_stage placed

# Congestion estimate, after the save so that no route guides stay in the database
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $reports/placed_congestion.rpt -verbose
