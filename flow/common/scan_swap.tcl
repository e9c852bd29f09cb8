# Scan flops in place of the plain flops of the netlist

# Flops with Q in place of QN get an inverter on D, because every scan flop has only QN.
proc scan_master_for {name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge drive flavor]} {
    return [list SDF${edge}${drive}_$flavor 0 $flavor]
  }
  if {[regexp {^DFF([HL])Q(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge drive flavor]} {
    return [list SDF${edge}${drive}_$flavor 1 $flavor]
  }
  return {}
}

proc scan_swap {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    [$block findBTerm $scan_enable] connect $enable_net
  }
  set swapped 0
  set inverted 0
  set left {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^(DFF|SDF)} $master_name] || [regexp {^SDF} $master_name]} {
      continue
    }
    set target [scan_master_for $master_name]
    if {![llength $target]} {
      lappend left "[$inst getName] ($master_name)"
      continue
    }
    lassign $target scan_name invert flavor
    set scan_master [$db findMaster $scan_name]

    # The old flop goes and a scan flop of the same name takes its nets
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    $flop setLocation {*}$location
    foreach {pin net} $nets {
      set pin [expr {$pin eq "Q" ? "QN" : $pin}]
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net

    if {$invert} {
      set data_net [[$flop findITerm D] getNet]
      [$flop findITerm D] disconnect
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_$flavor] ${name}_scan_invert]
      set inverted_net [odb::dbNet_create $block ${name}_scan_d]
      [$inverter findITerm A] connect $data_net
      [$inverter findITerm Y] connect $inverted_net
      [$flop findITerm D] connect $inverted_net
      incr inverted
    }
    incr swapped
  }

  foreach flop $left {
    puts "scan swap: no scan flop for $flop"
  }
  if {[llength $left]} {
    error "scan swap: [llength $left] flops have no scan equivalent"
  }
  puts "scan swap: $swapped flops swapped, $inverted of them behind an inverter"
  return $swapped
}
