# Constraints, macros and supplies of a placed level, failing on the first kind of fault found

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/check_macros.tcl
source $::env(FLOW_COMMON)/check_supplies.tcl

# Every object query of the constraints must match something unless it says -quiet.
# The queries are wrapped for the read of the SDC alone.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ${query}_unwrapped
  proc $query {args} [string map [list QUERY $query] {
    set found [QUERY_unwrapped {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
open_stage $::env(STAGE)
foreach query $queries {
  rename $query {}
  rename ${query}_unwrapped $query
}

# A test case may edit the design here, to show that a check below fails
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

foreach query $unmatched {
  puts "constraint check: $query matches nothing"
}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_faults [string trim [sta::redirect_string_end]]
if {$setup_faults ne ""} {
  puts $setup_faults
}
if {[llength $unmatched]} {
  error "constraint check: [llength $unmatched] queries match nothing"
}
if {$setup_faults ne ""} {
  error "constraint check: unconstrained endpoints or clock faults, listed above"
}
puts "constraint check: every query matches and every endpoint is constrained"

check_macros
check_supplies {VDD VSS} [expr {$::env(STAGE) eq "placed"}]
