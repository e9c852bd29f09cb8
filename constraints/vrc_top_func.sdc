# vrc_top, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 937 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]

source [file join [file dirname [info script]] margins.sdc]

# Test inputs are held idle in functional mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# core_clk: index fetch
set_input_delay {*}$core -max 380 [get_ports {idx_valid idx_data[*] idx_batch[*] idx_draw_start}]
set_input_delay {*}$core -min 0 [get_ports {idx_valid idx_data[*] idx_batch[*] idx_draw_start}]
set_output_delay {*}$core -max 380 [get_ports idx_ready]
set_output_delay {*}$core -min 0 [get_ports idx_ready]

# core_clk: primitives
set_output_delay {*}$core -max 470 [get_ports {prim_valid prim_data[*] prim_batch[*]}]
set_output_delay {*}$core -min 0 [get_ports {prim_valid prim_data[*] prim_batch[*]}]
set_input_delay {*}$core -max 470 [get_ports prim_ready]
set_input_delay {*}$core -min 0 [get_ports prim_ready]

# core_clk: shader requests
set_output_delay {*}$core -max 515 [get_ports {shreq_valid shreq_index[*] shreq_tag[*]}]
set_output_delay {*}$core -min 0 [get_ports {shreq_valid shreq_index[*] shreq_tag[*]}]
set_input_delay {*}$core -max 515 [get_ports shreq_ready]
set_input_delay {*}$core -min 0 [get_ports shreq_ready]

# core_clk: shader fills
set_input_delay {*}$core -max 470 [get_ports {fill_valid fill_tag[*] fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_tag[*] fill_data[*]}]
set_output_delay {*}$core -max 470 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# core_clk: scan chains 0 to 36 of the slices and the top core
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 37} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 470 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 515 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# hclk: AHB-Lite slave
set_input_delay {*}$fabric -max 1100 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 1100 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# hclk: fabric reset, used as the domain's synchronous reset as it arrives
# It comes from the AHB fabric with the bus signals, so it takes their 1.1 ns budget.
set_input_delay {*}$fabric -max 1100 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# hclk: scan chain 37
set_input_delay {*}$fabric -max 470 [get_ports {scan_in[37]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[37]}]
set_output_delay {*}$fabric -max 515 [get_ports {scan_out[37]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[37]}]

# Scan ports in functional mode
# scan_en is held low, so every scan flop takes its functional input and no
# scan input reaches a register's next state; the functional-mode equivalence
# of the netlist with the RTL, which has no scan path, proves it. The scan
# outputs are defined only in test, so nothing samples them in this mode.
# Setup is not timed on either, and hold stays as at every clocked port.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Asynchronous core reset
set_input_delay {*}$core -max 470 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
# core_rst_n has no fixed phase to core_clk and feeds only the reset synchronizer. It is
# bounded to one core period from the outside's edge so that its first stages see an edge
# in the same cycle. The input delay counts from the tree's mean arrival while the bound
# ignores clock latency, so the bound adds that arrival. A session with several corners
# takes the slow one's, where setup binds.
if {[catch {mean_clock_arrival core_clk} core_arrival]} {
  set core_arrival [mean_clock_arrival core_clk SS]
}
set_max_delay [expr {937 + $core_arrival}] -ignore_clock_latency -from [get_ports core_rst_n]
# The first stage may take the edge in either cycle, so hold is not checked.
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between hclk and core_clk
# The clocks are asynchronous. Register values cross as words held behind a request and
# acknowledge pair with two-flop synchronizers, so each direction is bounded to one core
# period to keep a held word within the window in which its request is sampled.
foreach {launch capture} {hclk core_clk core_clk hclk} {
  # Bound on the crossing, clock tree left out
  set_max_delay 937 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # Hold between unrelated edges has no meaning, and the synchronizers take the metastability.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
