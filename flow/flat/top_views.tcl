# Netlist and parasitics of one stage of the top, for flat timing

set build $::env(TOP_BUILD)
set stage $::env(TOP_STAGE)
set out $::env(FLAT_BUILD)
set name $::env(TOP_VIEWS)
set kit $::env(KIT)
source flow/top/settings.tcl
source flow/top/libraries.tcl
read_db $build/$stage.odb
source flow/top/wires.tcl
source [file join $::env(PNR_HOOKS) layout_options.tcl]

write_verilog $out/$name.v

# A stage before detailed routing has no wires to extract, so its global
# routes are estimated instead and the record must say so
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    set routed 1
    break
  }
}
# A layout with the router's shorts is refused by the extraction unless
# ALLOW_FAULTS is set. Such parasitics serve as an early look only.
if {$routed} {
  set options {}
  if {[info exists ::env(ALLOW_FAULTS)]} {
    lappend options {*}$extraction_fault_options
  }
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules {*}$options
  write_spef $out/$name.spef
} else {
  puts "top views: $stage has no detailed routes, parasitics are global-route estimates"
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  estimate_parasitics -global_routing -spef_file $out/$name.spef
}
