# Hold repair with a smaller margin at the scan inputs
#
# A scan stitch runs from one flop's output straight to the next flop's SI
# pin. Those paths are timed only in shift mode, and the margin that the
# functional ends keep (for flat timing, which reads 4 to 6 ps worse inside
# a block, and for the wires still to come) padded 5,166 of them with
# 7,119 buffers. The SI pins are first held out of the hold checks while
# every other end is repaired with the full margin, then taken back and
# repaired with the scan margin, which still covers the flat-timing
# difference. Each later stage repairs again on its own wires. Only the ends
# that miss their margin are padded (tools/hooks/layout_options.tcl).
source [file join $::env(PNR_HOOKS) layout_options.tcl]

proc repair_hold_with_scan_margin {margin scan_margin} {
  set scan_inputs [get_pins -of_objects [all_registers] -filter "name == SI"]
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  unset_path_exceptions -hold -to $scan_inputs
  repair_timing -hold -hold_margin $scan_margin {*}$::hold_repair_options
}
