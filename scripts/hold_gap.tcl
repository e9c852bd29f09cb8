# Hold slack of named ends at one corner, loaded as the level's own flow loads it

set level $::env(HOLD_GAP_LEVEL)
if {$level ni {top slice}} {
  error "hold_gap: level $level is neither top nor slice"
}
set stage $::env(HOLD_GAP_STAGE)
proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }

# Top: as the ECO and final stages
# The parasitics come before the constraints, because the port budgets take
# the tree's mean arrival when they are read, and again after, so that the
# loads that the constraints set are timed.
proc read_top_parasitics {} {
  global kit corners extraction_timing_options
  if {![info exists ::env(HOLD_GAP_SPEF)]} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules {*}$extraction_timing_options
  } elseif {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $::env(HOLD_GAP_SPEF)
    }
  } else {
    read_spef $::env(HOLD_GAP_SPEF)
  }
}

if {$level eq "top"} {
  set build $::env(TOP_BUILD)
  source flow/top/settings.tcl
  source flow/top/libraries.tcl
  read_db $build/$stage.odb
  source flow/top/wires.tcl
  source [file join $::env(PNR_HOOKS) layout_options.tcl]
  set ::clock_tree_built 1
  read_top_parasitics
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  read_top_parasitics
}

# Slice: as its final stage, which reads the constraints first and its SPEF once
if {$level eq "slice"} {
  source $::env(FLOW_COMMON)/stage.tcl
  set ::clock_tree_built 1
  open_stage $stage
  set_propagated_clock [all_clocks]
  if {[info exists ::env(HOLD_GAP_SPEF)]} {
    read_spef $::env(HOLD_GAP_SPEF)
  } else {
    read_spef $::env(RESULTS)/$stage.spef
  }
}

set corner $::env(HOLD_GAP_CORNER)
set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]

# Named ends
# Each line: end, slack, data arrival, required time, capture clock arrival
# and the pessimism removed on the common clock path, in ps
set out [open $::env(HOLD_GAP_OUT) w]
set names [open $::env(HOLD_GAP_ENDS)]
foreach name [split [string trim [read $names]] \n] {
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
  if {$pin eq ""} {
    puts $out "$name\tmissing"
    continue
  }
  set end [lindex [find_timing_paths -path_delay min -to $pin {*}$corner_option] 0]
  if {$end eq ""} {
    puts $out "$name\tuntimed"
    continue
  }
  puts $out [join [list $name [ps [$end slack]] [ps [$end data_arrival_time]] [ps [$end data_required_time]] \
    [ps [$end target_clk_arrival]] [ps [$end check_crpr]]] \t]
}
close $names
close $out

# Every end up to the slack limit (ps), for the spread of the difference
set out [open $::env(HOLD_GAP_OUT).all w]
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max $::env(HOLD_GAP_SLACK_LIMIT) {*}$corner_option] {
  puts $out "[get_full_name [$end pin]]\t[ps [$end slack]]"
}
close $out
puts "hold_gap: $level $stage, worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps over the corners loaded"
