# Layout netlist of one level from its placed database

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
