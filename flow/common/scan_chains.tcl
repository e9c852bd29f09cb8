# Scan chains: the flop list for ordering, and the stitch of an ordered list

proc write_scan_flops {path sync_pattern} {
  set block [ord::get_db_block]
  set domain {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered] {
      set name [[sta::sta_to_db_inst $cell] getName]
      if {![dict exists $domain $name]} {
        dict set domain $name [get_name $clock]
      }
    }
  }

  set out [open $path w]
  puts $out "name\tdomain\tedge\tx\ty\tsync_first\tdrives_port"
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])} $master -> edge]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $domain $name]} {
      close $out
      error "scan flops: $name has no clock"
    }
    set output [[$inst findITerm QN] getNet]
    set drives_port [expr {$output ne "NULL" && [llength [$output getBTerms]]}]
    set sync_first [string match $sync_pattern $name]
    lassign [$inst getLocation] x y
    puts $out [join [list $name [dict get $domain $name] [expr {$edge eq "H" ? "rise" : "fall"}] \
      $x $y $sync_first $drives_port] "\t"]
    incr count
  }
  close $out
  puts "scan flops: $count written to $path"
}

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# The chain's output port leaves the constant that the netlist gives it and
# takes the last flop's output; a tie cell left without loads is removed.
proc scan_connect_output {block port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && ![llength [$old getBTerms]]} {
      foreach driver $drivers {
        if {[regexp {^TIE} [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc scan_connect {path} {
  set block [ord::get_db_block]
  set in [open $path]
  gets $in header
  set chains {}
  while {[gets $in line] >= 0} {
    lassign [split $line "\t"] chain position name
    dict lappend chains $chain $name
  }
  close $in

  dict for {chain flops} $chains {
    set net [scan_port_net $block "scan_in\[$chain\]"]
    foreach name $flops {
      set flop [$block findInst $name]
      if {$flop eq "NULL"} {
        error "scan stitch: no flop $name"
      }
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_[incr ::scan_new_nets]"]
        $output connect $net
      }
    }
    scan_connect_output $block "scan_out\[$chain\]" $net
    puts "scan stitch: chain $chain holds [llength $flops] flops"
  }
}
