# Engine nets that cross the partitions on M6 and M7

# Network bus
# Every net on the way from a stage 1 register to stage 2, repeaters and the reset gate included.
proc bus_nets {} {
  set block [ord::get_db_block]
  set reaches {}
  set found {}
  foreach inst [$block getInsts] {
    if {![string match u_net_stage1.* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && [bus_walk $net reaches]} {
      lappend found {*}[dict keys [dict filter $reaches value 1]]
    }
  }
  return [lsort -unique $found]
}

# True where the net leads to a stage 2 register or clock gate through logic alone
proc bus_walk {net reaches_name} {
  upvar $reaches_name reaches
  set name [$net getName]
  if {[dict exists $reaches $name]} {
    return [dict get $reaches $name]
  }
  dict set reaches $name 0
  set result 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG)} $master]} {
      if {[string match u_net_stage2.* [$inst getName]]} {
        set result 1
      }
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [bus_walk [$output getNet] reaches]} {
        set result 1
      }
    }
  }
  dict set reaches $name $result
  return $result
}

# Scan paths
# Every test pin is on the west edge, so the chains of the east lanes cross the die to reach them.
# Returns the nets from each scan port to its partition pin or first flop, through buffers.
proc buffered_nets {net forward} {
  set found [list [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    if {$forward && [$iterm isInputSignal]} {
      lappend found {*}[buffered_nets [[$inst findITerm Y] getNet] 1]
    } elseif {!$forward && [$iterm isOutputSignal]} {
      lappend found {*}[buffered_nets [[$inst findITerm A] getNet] 0]
    }
  }
  return $found
}

proc scan_path_nets {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName] -> direction] && [$bterm getNet] ne "NULL"} {
      lappend found {*}[buffered_nets [$bterm getNet] [expr {$direction eq "in"}]]
    }
  }
  return [lsort -unique $found]
}

# Holds both kinds to the upper layers for the router. The placement estimate does not follow the
# holds, so a stage that buffers these nets must not rely on them, which is why the bus is built
# with its own buffers at the floorplan. Nets behind new buffers take the hold over, and each stage
# gives it again.
proc hold_upper_nets {} {
  set bus [bus_nets]
  if {[llength $bus] < 513} {
    error "network bus: [llength $bus] nets found, fewer than its 513 bits"
  }
  hold_net_layers $::bus_layers [get_nets $bus]
  set scan [scan_path_nets]
  hold_net_layers $::scan_path_layers [get_nets $scan]
  set bridges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match bridge_driver* [$inst getName]]} {
      lappend bridges [[[$inst findITerm Y] getNet] getName]
    }
  }
  if {[llength $bridges] > 0} {
    hold_net_layers $::bridge_layers [get_nets $bridges]
  }
  puts "upper layers: [llength $bus] bus nets on $::bus_layers, [llength $scan] scan path nets on $::scan_path_layers,\
    [llength $bridges] bridges on $::bridge_layers"
}
