# vrc_top, scan shift (ps, fF)

# Clocks, both driven by the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]

source [file join [file dirname [info script]] margins.sdc]

# Shift: scan enable and test mode held high
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# core_clk: data ports and scan chains 0 to 36
set core_inputs [get_ports {idx_valid idx_data[*] idx_batch[*] idx_draw_start prim_ready shreq_ready fill_valid fill_tag[*] fill_data[*]}]
set core_outputs [get_ports {idx_ready prim_valid prim_data[*] prim_batch[*] shreq_valid shreq_index[*] shreq_tag[*] fill_ready}]
for {set chain 0} {$chain < 37} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# hclk: AHB-Lite slave, fabric reset and scan chain 37
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn scan_in[37]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[37]}]
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Asynchronous core reset
set_input_delay {*}$core -max 2000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
# core_rst_n keeps no phase to core_clk in test either, so it is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer's first stage may take the edge in either cycle, so hold is not checked.
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between hclk and core_clk
# The tester's two clocks are not phase aligned and every chain stays in one domain, so the
# functional crossings keep their bound, here one shift period.
foreach {launch capture} {hclk core_clk core_clk hclk} {
  # Bound on the crossing, clock tree left out
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # Hold between unrelated edges has no meaning, and the synchronizers take the metastability.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
