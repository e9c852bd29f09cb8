# vrc_slice, scan shift (ps, fF)

# Clock, driven by the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]

source [file join [file dirname [info script]] margins.sdc]

# Shift: scan enable and test mode held high
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Port budgets, 60% of the period outside as in functional mode
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en scan_mode}} {
    lappend data_inputs $port
  }
}
set_input_delay {*}$core -max 6000 $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
set_output_delay {*}$core -max 6000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
