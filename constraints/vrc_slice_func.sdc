# vrc_slice, functional mode (ps, fF)

# Clock
create_clock -name core_clk -period 937 [get_ports core_clk]

source [file join [file dirname [info script]] margins.sdc]

# Test inputs are held idle in functional mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Port budgets
# Every slice input is registered at the slice edge and every output leaves a register, so a
# spine wire has the whole cycle between a top register and a slice register. We give 60% of
# the period (562 ps) to the outside on both sides. That leaves 937 - 562 - 30 = 345 ps inside
# for a port buffer and the wire to the edge register, and the top gets its own 562 ps for the
# clock-to-output of its register, the spine wire and the setup of the slice's register.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en scan_mode}} {
    lappend data_inputs $port
  }
}
set_input_delay {*}$core -max 562 $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
set_output_delay {*}$core -max 562 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
