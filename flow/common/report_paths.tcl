# Worst paths with their start, end, slack and logic depth

proc path_depth {path_end} {
  set start [get_full_name [$path_end startpoint]]
  set start_inst [file dirname $start]
  set depth 0
  foreach point [$path_end points] {
    set pin [$point pin]
    if {[get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
      if {[file dirname [get_full_name $pin]] ne $start_inst} {
        incr depth
      }
    }
  }
  return $depth
}

proc report_worst_paths {path args} {
  set out [open $path w]
  puts $out "slack_ps\tdepth\tstart\tend"
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack {*}$args] {
    set slack [format %.1f [expr {[$path_end slack] * 1e12}]]
    puts $out [join [list $slack [path_depth $path_end] \
      [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]] "\t"]
  }
  close $out
}
