# Flat timing of vrc_top with its eight slices, in one mode at one corner

set kit $::env(KIT)
set corner $::env(CORNER)
set mode $::env(MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# Libraries
# The slice is linked from its netlist, so its abstract and timing views stay
# unread, unless SLICE_LIB names its timing model: each slice is then one
# cell, which also needs its abstract to link.
set macro_masters {fakeram_256x64 fakeregfile_64x64}
set data_master {}
set tag_master {}
source flow/common/read_libraries.tcl
set slice_model [expr {[info exists ::env(SLICE_LIB)] ? $::env(SLICE_LIB) : ""}]
if {$slice_model ne ""} {
  read_lef $::env(SLICE_LEF)
  read_liberty $slice_model
}

# Both netlists. The link keeps the hierarchy, which read_spef -path needs.
# SLICE_NETLIST is "-" where the top's netlist already holds the slice.
set netlists [list $::env(TOP_NETLIST)]
if {$slice_model eq "" && $::env(SLICE_NETLIST) ne "-"} {
  set netlists [linsert $netlists 0 $::env(SLICE_NETLIST)]
}
foreach netlist $netlists {
  if {![file readable $netlist]} {
    error "flat timing: missing netlist $netlist"
  }
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier vrc_top

# Linked flat, the timer added a term for inputs that switch together to
# some arcs, up to 20.9 ps on an OA332 that the slice models' session and
# sign-off time by its table alone (runs/flat_arc.rst)
source [file join $::env(PNR_HOOKS) layout_options.tcl]
signoff_delay_calculation

# Parasitics
# The eight slices are placements of one layout, so one slice SPEF serves every copy.
# ASAP7 has one RC set, which both corners take.
set slice_spef_files {}
if {$slice_model eq ""} {
  set slice_spef_files $::env(SLICE_SPEF)
  if {[llength $slice_spef_files] == 1} {
    set slice_spef_files [lrepeat 8 $slice_spef_files]
  }
}
set top_spef $::env(TOP_SPEF)
foreach spef [concat [list $top_spef] $slice_spef_files] {
  if {$spef ne "-" && ![file readable $spef]} {
    error "flat timing: missing parasitics $spef"
  }
}
read_spef $top_spef
for {set slice 0} {$slice < [llength $slice_spef_files]} {incr slice} {
  set spef [lindex $slice_spef_files $slice]
  if {$spef ne "-"} {
    read_spef -path u_slice$slice $spef
  }
}

# Constraints of the mode, after the parasitics so that the port budgets
# follow the extracted clock arrivals.
# The port budgets count from the mean clock arrival at the top's own
# registers, as in sign-off, where each slice is one Liberty cell. Linked
# flat, the slices' registers would join that mean and move the reference
# 50 ps at FF, so they are hidden from all_registers while the SDC is read.
rename all_registers all_registers_unwrapped
proc all_registers {args} {
  set found {}
  foreach object [all_registers_unwrapped {*}$args] {
    if {![string match u_slice* [get_full_name $object]]} {
      lappend found $object
    }
  }
  return $found
}
set ::clock_tree_built 1
read_sdc constraints/vrc_top_$mode.sdc
rename all_registers {}
rename all_registers_unwrapped all_registers
set_propagated_clock [all_clocks]

# Annotation, unconstrained endpoints and clock faults
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
with_output_to_variable setup_faults {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set out [open $reports/annotation.rpt w]
puts $out $annotation
close $out
set out [open $reports/check_setup.rpt w]
puts $out [string trim $setup_faults]
close $out

# A pin or port on a net without loads has no wire to extract and no path to
# constrain, so it is listed as floating and the parser lets it pass.
proc load_count {name} {
  set object [get_ports -quiet $name]
  if {![llength $object]} {
    set object [get_pins -quiet $name]
  }
  if {![llength $object]} {
    return -1
  }
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net]} {
    return 0
  }
  set count 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      incr count
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      incr count
    }
  }
  return $count
}

set out [open $reports/faults.tsv w]
puts $out "kind\tname\tloads"
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    puts $out "unannotated\t$name\t[load_count $name]"
  }
}
foreach line [split $setup_faults "\n"] {
  if {[regexp {^  (\S+)$} $line -> name]} {
    puts $out "unconstrained\t$name\t[load_count $name]"
  }
}
close $out

# Worst slack
set out [open $reports/slack.rpt w]
puts $out "setup_ps\t[format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $out "hold_ps\t[format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
puts $out "tns_ps\t[format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $out "hold_tns_ps\t[format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]"
close $out

# Worst endpoints of each check, one path each, with their start points.
# The parser sorts them by the level that launches and the level that captures.
proc path_start {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {[get_property [lindex $pins $i] is_register_clock]} {
      return [get_full_name [lindex $pins [expr {$i + 1}]]]
    }
  }
  return [get_full_name [lindex $pins 0]]
}

set path_count [expr {[info exists ::env(FLAT_PATH_COUNT)] ? $::env(FLAT_PATH_COUNT) : 20000}]
foreach {check delay} {setup max hold min} {
  set out [open $reports/paths_$check.tsv w]
  puts $out "slack_ps\tstart\tend"
  foreach path_end [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $path_count \
    -endpoint_path_count 1] {
    set slack [format %.1f [expr {[$path_end slack] * 1e12}]]
    puts $out [join [list $slack [path_start $path_end] [get_full_name [$path_end pin]]] "\t"]
  }
  close $out
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 1
  }
  set out [open $reports/worst_$check.rpt w]
  puts $out $text
  close $out
}
set out [open $reports/done w]
puts $out "$mode $corner"
close $out
puts "flat timing: $mode $corner reports written"
