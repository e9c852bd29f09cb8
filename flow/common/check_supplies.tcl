# Supply connections: every supply pin on a net, and each supply net's grid whole

# Cells reach the rails only once they are legal, so an unlegalized stage checks the pins alone.
proc check_supplies {nets {grid 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 20} {
          puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "supply check: $open supply pins unconnected"
  }

  foreach net $nets {
    if {[$block findNet $net] eq "NULL"} {
      error "supply check: no net $net"
    }
    if {$grid} {
      check_power_grid -net $net
    }
  }
  puts "supply check: every supply pin is on [join $nets { or }][expr {$grid ? {, and the grids are whole} : {}}]"
}
