# Opening and saving a stage's database

source $::env(SETTINGS)
source $::env(FLOW_COMMON)/read_libraries.tcl

proc open_stage {name} {
  global kit min_routing_layer max_routing_layer min_clock_layer clock_wire_layer
  read_db $::env(RESULTS)/$name.odb
  read_sdc $::env(SDC)
  source $kit/setRC.tcl

  # The kit estimates clock wires at 51 ohm/um, where the layer that the tree routes on has under 20
  if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
}

proc save_stage {name} {
  write_db $::env(RESULTS)/$name.odb
  write_def $::env(RESULTS)/$name.def
}
