# Clock balance: top registers against the slices' registers, at each corner

# The slice's latency from its clock pin to its registers, as its Liberty view
# states it, at the slew that the pin sees
proc slice_insertion {path slew} {
  set text [read [set channel [open $path]]]
  close $channel
  set table {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]+)"}
  if {![regexp $table $text -> template values]} {
    error "clock report: $path has no max_clock_tree_path table"
  }
  set axis [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"}]
  regexp $axis $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set low [lindex $index $i-1]
  set high [lindex $index $i]
  set share [expr {($slew - $low) / ($high - $low)}]
  expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}
}

proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock report: no core_clk arrival at $pin"
  }
  expr {($early + $late) / 2}
}

proc report_clock_balance {path} {
  global corners
  set out [open $path w]
  foreach corner $corners {
    set mean [mean_clock_arrival core_clk $corner]
    puts $out "corner $corner: top registers on core_clk at [format %.1f $mean] ps on average"
    puts $out [format "%-10s %10s %10s %10s %10s %10s" slice pin_ps slew_ps inside_ps flops_ps offset_ps]
    foreach pin [get_pins u_slice*/core_clk] {
      set at [pin_arrival $pin $corner]
      set slew [get_property $pin slew_max]
      set inside [slice_insertion $::env(SLICE_VIEWS)/vrc_slice_$corner.lib $slew]
      set flops [expr {$at + $inside}]
      puts $out [format "%-10s %10.1f %10.1f %10.1f %10.1f %10.1f" [get_property [$pin instance] full_name] \
        $at $slew $inside $flops [expr {$flops - $mean}]]
    }
    with_output_to_variable text [list report_clock_latency -scenes $corner -include_internal_latency -digits 1]
    puts $out $text
  }
  foreach check {-setup -hold} {
    with_output_to_variable text [list report_clock_skew $check -include_internal_latency -digits 1]
    puts $out $text
  }
  close $out
}
