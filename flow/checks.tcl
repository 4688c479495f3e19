# Stage checks: each stops the stage with an error

# Signal pins of a hardened partition whose centre line misses every track of its layer
proc off_track_pins {inst} {
  set block [ord::get_db_block]
  set off 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set layer_name [$layer getName]
    if {![info exists tracks($layer_name)]} {
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks($layer_name) [lsort -integer -unique [$grid getGridY]]
      } else {
        set tracks($layer_name) [lsort -integer -unique [$grid getGridX]]
      }
    }
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set twice [expr {[$box yMin] + [$box yMax]}]
    } else {
      set twice [expr {[$box xMin] + [$box xMax]}]
    }
    if {$twice % 2 != 0 || [lsearch -sorted -integer $tracks($layer_name) [expr {$twice / 2}]] < 0} {
      incr off
    }
  }
  return $off
}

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
    if {[[$inst getMaster] getName] in $::sram_masters} {
      if {[$box xMin] % $site != 0 || [$box yMin] % $track != 0} {
        error "illegal macro $name: ([$box xMin] [$box yMin]) is off the site and M4 track grid"
      }
    } else {
      set off [off_track_pins $inst]
      if {$off > 0} {
        error "illegal macro $name: $off signal pins lie off the routing tracks"
      }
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

# An asynchronous input that the SDC bounds by set_max_delay alone has no input delay, and the
# synchronizer stage that it reaches counts as unconstrained. Those two are accepted for the inputs
# that a level lists in asynchronous_inputs, and nothing else.
proc check_endpoints {} {
  with_output_to_variable report {
    check_setup -verbose
  }
  set accepted {}
  if {[info exists ::asynchronous_inputs]} {
    foreach port $::asynchronous_inputs {
      lappend accepted $port
      foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
        lappend accepted [get_full_name $pin]
      }
    }
  }
  set open {}
  set items 0
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[string match "Warning*" $line]} {
      if {$items == 0 && [info exists heading]} {
        lappend open $heading
      }
      set heading $line
      set items 0
      continue
    }
    incr items
    if {[string trim $line] ni $accepted} {
      lappend open $line
    }
  }
  if {$items == 0 && [info exists heading]} {
    lappend open $heading
  }
  if {[llength $open] > 0} {
    puts $report
    error "timing setup is incomplete: [llength $open] items"
  }
  puts "check_endpoints: every endpoint is constrained"
}
