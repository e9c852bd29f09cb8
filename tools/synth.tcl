# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR KIT_DIR THREADS

lassign $argv level out kit threads
if {$level ni {vrc_slice vrc_top} || $out eq "" || $kit eq "" || $threads eq ""} {
  error "usage: gatesyn tools/synth.tcl vrc_slice|vrc_top OUT_DIR KIT_DIR THREADS"
}
file mkdir $out
set_thread_count $threads

# Slow-corner cells, LVT first so that it sets the units and gives the flops
set lib_dir $kit/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}

# Macros last, their Liberty is in ns and pF
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib

# Wires from the kit's layers
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef $kit/lef/fakeregfile_64x64.lef

# Cells kept out
# Scan flops are swapped in after the floorplan, so only flops with a scan twin may be used
# (DFFHQx4 and DFFLQx4 have none). Flops stay in LVT, the first threshold.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

# Sources
set common [lsort [glob rtl/common/*.sv]]
set common [linsert [lsearch -all -inline -not $common rtl/common/vrc_pkg.sv] 0 rtl/common/vrc_pkg.sv]
if {$level eq "vrc_slice"} {
  read_rtl -top vrc_slice {*}$common {*}[lsort [glob rtl/slice/*.sv]]
} else {
  # The slice is hardened on its own. Without a view, synthesis takes its outputs as valid at
  # 0.4 of the period and its inputs as due at 0.6, which is the slice's own port budget.
  read_rtl -top vrc_top -blackbox vrc_slice {*}$common {*}[lsort [glob rtl/top/*.sv]] rtl/slice/vrc_slice.sv
}

# Registers as written
# Sign-off compares the netlist with the RTL register by register, so no register is joined,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Port budgets count from the mean clock arrival at the registers, so the depth of the tree
# must not move port paths. A given latency of zero stops the estimate of the tree.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay, also where an enable is constant
set gates {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gates $cell
  }
}
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

# Results
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# Threshold shares
array set count {L 0 R 0 SL 0 other 0}
set total 0
foreach cell [get_cells *] {
  set vt other
  regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt
  incr count($vt)
  incr total
}
set report [open $out/vt.txt w]
puts $report "cells $total"
foreach vt {L R SL other} {
  puts $report [format "%s %d %.1f%%" $vt $count($vt) [expr {$total ? 100.0 * $count($vt) / $total : 0}]]
}
close $report
