# Options of the place-and-route tool beyond OpenROAD's own, for the layout's
# and the flat timing's scripts

# Repair buffers the nets of ports under case analysis too, so that the scan
# enable tree, held at 0 in the functional constraints, gets its buffers
set repair_case_options [list -case_ports]

# Hold repair pads only the ends that miss the margin, not every end near it
set hold_repair_options [list -hold_missed_only]

# Extraction for the timer after each ECO round, without a coupling list
set extraction_timing_options [list -for_timing]

# Extraction goes on where the router left a connection fault, for a first look
set extraction_fault_options [list -allow_connection_faults]

# Detailed routing stops after this wall time, with any violation left listed
proc route_time_options {seconds} {
  return [list -droute_time_limit $seconds]
}

# Delay calculation as sign-off's: without the tool's own delay term for
# inputs of one cell that switch together, which it adds to some arcs only
# when the slices are linked flat
proc signoff_delay_calculation {} {
  set_joint_inputs 0
}
