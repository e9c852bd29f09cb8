# Slice functional constraints with one query that matches no port
source [file join [file dirname [info script]] ../../constraints/vrc_slice_func.sdc]
set_input_delay -clock core_clk 100 [get_ports lookup_missing]
