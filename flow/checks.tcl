# Stage checks: each stops the stage with an error

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  set track [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "illegal macro $name: status [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      error "illegal macro $name: orientation [$inst getOrient] turns its pins off the M4 tracks"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "illegal macro $name: outside the core"
    }
    if {[$box xMin] % $site != 0 || [$box yMin] % $track != 0} {
      error "illegal macro $name: ([$box xMin] [$box yMin]) is off the site and M4 track grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "illegal macro $name: overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  puts "check_macros: [llength $placed] macros legal"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0} {
      error "supply $name has no grid or no block pin"
    }
  }
  puts "check_supplies: every supply pin is on VDD or VSS"
}

# Needs legal cells: a globally placed cell is off its rails.
proc check_grid {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc check_endpoints {} {
  with_output_to_variable report {
    check_setup -verbose
  }
  if {[string trim $report] ne ""} {
    puts $report
    error "timing setup is incomplete"
  }
  puts "check_endpoints: every endpoint is constrained"
}
