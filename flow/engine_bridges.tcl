# Crossings of the gate column

# Side of a cell: its unit's from unit_sides, or else the side of the column where the first
# placement put it. A partition's pin takes the side of the column's edge that it faces.
proc column_bounds {} {
  set box [[[ord::get_db_block] findInst u_gate] getBBox]
  return [list [$box xMin] [$box xMax]]
}

proc planned_side {name} {
  foreach entry $::unit_sides {
    lassign $entry side units
    foreach unit $units {
      if {[string match "${unit}.*" $name]} {
        return $side
      }
    }
  }
  return ""
}

proc x_side {x} {
  lassign [column_bounds] west_edge east_edge
  return [expr {2 * $x < $west_edge + $east_edge ? "west" : "east"}]
}

proc iterm_side {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [x_side $x]
  }
  return [dict get $::cell_sides [$inst getName]]
}

proc bterm_side {bterm} {
  set box [$bterm getBBox]
  return [x_side [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Sides of the cells that no unit plans, such as synthesis's shared logic: where the first
# placement put them, except that a buffer or an inverter takes its driver's side. By placement
# alone the reset's inverters stood on alternate sides, and its path to lane 2 crossed the column
# three times. Letting every cell take the side of most of its nets flipped 264 cells and gave 765
# bridges instead of 560. A cell in a logic region on one side takes that side: the region holds it
# there, and planned from its driver, a reset inverter in egress's capture region had its input
# cross the column without a bridge.
proc region_side {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return ""
  }
  lassign [column_bounds] west_edge east_edge
  set box [lindex [[$group getRegion] getBoundaries] 0]
  if {[$box xMax] <= $west_edge} {
    return west
  }
  if {[$box xMin] >= $east_edge} {
    return east
  }
  return ""
}

# A cell that drives an output port takes the port's side, since a port's net is not bridged. The
# inverter before net_out_valid, whose pin lies over the column's east half, was once placed west
# of the centre line and stopped the stage.
proc port_side {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [bterm_side $bterm]
      }
    }
  }
  return ""
}

proc plan_cell_sides {} {
  set block [ord::get_db_block]
  set ::cell_sides {}
  set repeaters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set side [planned_side [$inst getName]]
    if {$side eq ""} {
      set side [region_side $inst]
    }
    if {$side eq ""} {
      set side [port_side $inst]
    }
    if {$side eq ""} {
      set box [$inst getBBox]
      set side [x_side [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend repeaters $inst
      }
    }
    dict set ::cell_sides [$inst getName] $side
  }
  set moved 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $repeaters {
      set net [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [bridge_exempt $net] || ($output ne "NULL" && [llength [$output getBTerms]] > 0)} {
        continue
      }
      set side ""
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set side [iterm_side $driver]
      } elseif {[llength [$net getBTerms]] > 0} {
        set side [bterm_side [lindex [$net getBTerms] 0]]
      }
      if {$side ne "" && $side ne [dict get $::cell_sides [$inst getName]]} {
        dict set ::cell_sides [$inst getName] $side
        incr moved
        set changed 1
      }
    }
  }
  puts "bridges: $moved buffers and inverters take their driver's side"
}

# Nets that the crossing plan leaves alone: supplies, clocks and scan enable, whose trees the clock
# tree stage builds on M6 and M7, the scan ports' paths, which are held to M6 and M7 from the
# floorplan on, and nets that are already held, such as the bus.
proc bridge_exempt {net} {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in [concat $::clock_ports scan_en] || [string match {scan_*} [$bterm getName]]} {
      return 1
    }
  }
  # Through buffers too, since the placement's repairs buffered the scan-enable net
  set queue [list $net]
  set seen {}
  while {[llength $queue] && [dict size $seen] < 32} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {CLK SE scan_en}} {
        return 1
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
          lappend queue $output
        }
      }
    }
  }
  return 0
}

# Cells back to their side
# The timed placement moves every cell again, and nothing holds a cell to its side but its nets, so
# a cell that it put over the column or beyond it goes back to the column's edge on its own side,
# where the legalizer finds it a site. In release 1.2's first top 12 cells of sided units and some
# of synthesis's shared logic ended on the far side, and 46 nets crossed the column unbridged.
# Cells of a region stay where their region holds them, and the placer's own buffers where it put
# them: holding those and the edge strips' cells to their sides as well left no net unbridged, but
# the top's tree came out 22 ps later and its hold cells grew to 11.1% of its cell area.
proc keep_sides {} {
  set block [ord::get_db_block]
  lassign [column_bounds] west_edge east_edge
  set site [expr {[[lindex [$block getRows] 0] getSpacing]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || ![dict exists $::cell_sides [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set side [dict get $::cell_sides [$inst getName]]
    if {$side eq "west" && [$box xMax] > $west_edge} {
      $inst setLocation [expr {$west_edge - [$box getDX] - $site}] $y
      incr moved
    } elseif {$side eq "east" && [$box xMin] < $east_edge} {
      $inst setLocation [expr {$east_edge + $site}] $y
      incr moved
    }
  }
  puts "bridges: $moved cells moved back to their side of the column"
}

# Bridges
# A net whose loads stand on both sides of the column keeps its near loads. Its far loads move to a
# receiver in the far side channel, and a driver in the near one drives the receiver alone, both in
# the same band. The wire between them is held, so no repair buffers it over the column, and the
# two cells keep their size until the global routes put the wire on M6 and M7. Estimated from the
# placement at the lower layers' resistance, the run looked slow, and the placer's repairs had sized
# 498 of 607 drivers up to BUFx16f. Repairs may still buffer the nets on either side.
proc build_bridges {} {
  set block [ord::get_db_block]
  set groups {}
  foreach side {west east} {
    foreach band {north south} {
      set group [$block findGroup bridge_${side}_${band}_group]
      if {$group eq "NULL"} {
        error "no bridge region in the $band band of the $side side"
      }
      dict set groups $side $band $group
    }
  }
  set centre [expr {[[$block getDieArea] yMax] / 2}]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set alternate 0
  plan_cell_sides
  set crossings {}
  foreach net [$block getNets] {
    if {[bridge_exempt $net]} {
      continue
    }
    set driver_side ""
    set loads {west {} east {}}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_side [iterm_side $iterm]
      } elseif {[$iterm isInputSignal]} {
        dict lappend loads [iterm_side $iterm] $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_side [bterm_side $bterm]
      } elseif {[bterm_side $bterm] ne $driver_side && $driver_side ne ""} {
        error "net [$net getName] drives port [$bterm getName] across the column"
      }
    }
    if {$driver_side eq ""} {
      continue
    }
    set far_side [expr {$driver_side eq "west" ? "east" : "west"}]
    if {[llength [dict get $loads $far_side]] > 0} {
      # The band follows the net's pins, north or south of the die's centre line, and a net centred
      # on the line takes the bands in turn.
      set sum 0
      set count 0
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        incr sum $y
        incr count
      }
      set y [expr {$sum / max($count, 1)}]
      if {$y > $centre + $margin} {
        set band north
      } elseif {$y < $centre - $margin} {
        set band south
      } else {
        set band [expr {[incr alternate] % 2 ? "north" : "south"}]
      }
      lappend crossings [list $net $driver_side $far_side $band [dict get $loads $far_side]]
    }
  }

  set built {west 0 east 0}
  foreach crossing $crossings {
    lassign $crossing net driver_side far_side band far_loads
    set pins [lmap iterm $far_loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set receiver [insert_buffer -buffer_cell $::bridge_receiver_buffer -load_pins $pins \
      -buffer_name bridge_receiver -net_name bridge_far]
    set receiver [$block findInst [get_full_name $receiver]]
    set driver [insert_buffer -buffer_cell $::bridge_driver_buffer -load_pins [get_pins [$receiver getName]/A] \
      -buffer_name bridge_driver -net_name bridge]
    set driver [$block findInst [get_full_name $driver]]
    [dict get $groups $driver_side $band] addInst $driver
    [dict get $groups $far_side $band] addInst $receiver
    [[$driver findITerm Y] getNet] setDoNotTouch 1
    $driver setDoNotTouch 1
    $receiver setDoNotTouch 1
    dict incr built $driver_side
  }
  puts "bridges: [dict get $built west] from west to east, [dict get $built east] from east to west"
  return [llength $crossings]
}
