# Worst paths with their start, end, slack and logic depth

# A path's pins run from its clock source; the data start follows the register's clock pin.
proc path_start_and_depth {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start 0
  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {[get_property [lindex $pins $i] is_register_clock]} {
      set start [expr {$i + 1}]
      break
    }
  }
  set depth 0
  foreach pin [lrange $pins [expr {$start + 1}] end] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  return [list [get_full_name [lindex $pins $start]] $depth]
}

proc report_worst_paths {path args} {
  set out [open $path w]
  puts $out "slack_ps\tdepth\tstart\tend"
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack {*}$args] {
    set slack [format %.1f [expr {[$path_end slack] * 1e12}]]
    lassign [path_start_and_depth $path_end] start depth
    puts $out [join [list $slack $depth $start [get_full_name [$path_end pin]]] "\t"]
  }
  close $out
}
