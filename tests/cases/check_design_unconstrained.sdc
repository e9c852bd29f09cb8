# Slice clock without port delays, so every port path is unconstrained
create_clock -name core_clk -period 937 [get_ports core_clk]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
