# Margins, derates and port loading shared by every level and mode (ps, fF)

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The two SRAMs ship a typical view only, so their arcs take 10% instead of 5%.
# The guard skips a session that reads no macro Liberty, such as the top with the slice as a block.
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# Port loading
# Timing views of a hardened block are written with SDC_NO_DRIVERS set, because the
# view would otherwise count the clock port's driver into every arc.
set_load 10 [all_outputs]
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
