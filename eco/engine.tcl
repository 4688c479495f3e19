# Top ECO on the base's routed top, around the ECO'd partitions

# Margins
# Each layout is extracted as sign-off extracts it, so 5% under the 90 ps limit is enough. With
# the router's extraction, sign-off read the network bus nets (115 um of M7 over a lane each) up to
# 23% slower, and a 15% margin on them still left one pin at 91.0 ps. Hold gets 6 ps past the 10 ps
# uncertainty, because flat timing of the top can read a partition's hold a few ps worse than the
# partition alone.
set eco_slew_margin 5
set eco_open_extraction 1
set eco_late_margin 20
set eco_hold_margin 6
set eco_change_share 3

# Each round's reroute detours some untouched neighbours past the limit, so new misses come up for
# a few rounds. On the closed base the top took seven, the last one by threshold voltages alone.
set eco_rounds 10

# Pins left over the limit
# In run release-1.3, nine pins stayed at 91.5 to 96.7 ps by extraction. Eight of them are on the
# network bus's and the bridges' held M6 and M7 wires, whose drivers are BUFx24 already and which
# run over a lane with no room for a buffer, detoured to 159 to 196 um against about 115 um
# straight. The top's ECO is written with its misses listed, so that the revision is signed off
# and handed over with them named rather than not at all.
set eco_transition_misses_left 1

# Repairs by driver
# The general repair costs the top too much. Over and into the partitions it also buffers against
# crosstalk, which no limit asks for (737 cells of the 686 allowed in one round), and even held to
# the failing nets it strings weak buffers along long wires: egress_ready's path to its clock gate
# got six more and setup fell from +21.1 to -77.4 ps. So each failing net here gets a stronger
# driver of the same function, a step at a time, or one strong buffer after a driver that cannot
# grow (a port, a partition pin, a register), or, at the largest size, a strong buffer for its
# farther loads. This covers the network bus too: each bit runs 115 um on M7 over a lane with no
# room for a buffer, and its fixed BUFx4 repeaters only need to grow.
set eco_design_repair 0
set strong_buffer BUFx12f_ASAP7_75t_R

# A driver that cannot grow gets one BUFx4, which then grows like any other driver. A port net that
# the base holds (so that no repair removes its port buffer) gets one too, beside the pin, which only
# shortens the port's own wire. A strong buffer after a weak register loaded it with its input, and
# a second one behind the first, a pass later, built chains that took setup to -420 ps.
set first_buffer BUFx4_ASAP7_75t_R
set buffered_drivers {}

proc stronger_master {master} {
  if {![regexp {^(.+x)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base drive fast suffix]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {[regexp "^[string map {. \\.} $base](\[0-9\]+)f?$suffix\$" [$candidate getName] -> other]
          && $other > $drive && $other < $best_drive
          && [llength [$candidate getMTerms]] == [llength [$master getMTerms]]} {
        set best $candidate
        set best_drive $other
      }
    }
  }
  return $best
}

# New buffers in the channels
# The middle channels are placement regions of their modules' groups (egress, ingress, the bus
# repeater rows), which keep every other cell out. A new buffer placed in one joins that region's
# group, or the legalizer pushes it to the nearest side channel: a halfway buffer asked for at
# (229.6, 119.5) landed beside its driver at (185.9, 133.7). The new buffers of a pass are then
# legalized at once, with every other cell locked, before the hold repair would move them.
set new_buffers {}

proc place_new_buffer {load x y} {
  set block [ord::get_db_block]
  set inst [[[$load getNet] getFirstOutput] getInst]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $group addInst $inst
        break
      }
    }
  }
  lappend ::new_buffers $inst
}

proc legalize_new_buffers {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::new_buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set ::new_buffers {}
}

proc first_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc buffer_after_driver {net driver x y} {
  if {[dict exists $::buffered_drivers $driver]} {
    return 0
  }
  dict set ::buffered_drivers $driver 1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set held [$net isDoNotTouch]
  set load [first_load $net]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell $::first_buffer -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_buffer -net_name eco_net
  $net setDoNotTouch $held
  place_new_buffer $load $x $y
  return 1
}

# Long nets on a driver that cannot grow further
# Where the loads lie farther than halfway_reach from a driver at its largest and fastest size, a
# strong buffer goes about halfway along the wire, so each half carries half the wire. The channels
# are full in places, so the point is taken where the rows have room, nearest the middle.
set halfway_reach 40.0

proc free_width {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [list [expr {$x - 2 * $dbu}] [expr {$y - $dbu}] [expr {$x + 2 * $dbu}] [expr {$y + $dbu}]]
  set area 0
  foreach row [$block getRows] {
    set area [expr {$area + [overlap $box [$row getBBox]]}]
  }
  foreach inst [$block getInsts] {
    set area [expr {$area - [overlap $box [$inst getBBox]]}]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  return [expr {double($area) / $row_height / $dbu}]
}

proc overlap {box rect} {
  lassign $box x0 y0 x1 y1
  set width [expr {min($x1, [$rect xMax]) - max($x0, [$rect xMin])}]
  set height [expr {min($y1, [$rect yMax]) - max($y0, [$rect yMin])}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

proc halfway_place {x y load_x load_y} {
  foreach share {0.5 0.4 0.6 0.3 0.7 0.2 0.8} {
    set point_x [expr {round($x + $share * ($load_x - $x))}]
    set point_y [expr {round($y + $share * ($load_y - $y))}]
    if {[free_width $point_x $point_y] >= 4.0} {
      return [list $point_x $point_y]
    }
  }
  return [list [expr {round(($x + $load_x) / 2.0)}] [expr {round(($y + $load_y) / 2.0)}]]
}

proc eco_level_repairs {} {
  set aim [expr {90.0 * (1.0 - $::eco_slew_margin / 100.0)}]
  set clock_names {}
  foreach net [clock_nets] {
    dict set clock_names [$net getName] 1
  }
  free_scan_enable
  for {set pass 0} {$pass < 6} {incr pass} {
    set changed 0
    foreach net [failing_nets $aim] {
      if {[dict exists $clock_names [$net getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set bterm [lindex [$net getBTerms] 0]
        lassign [$bterm getFirstPinLocation] found x y
        incr changed [buffer_after_driver $net [$bterm getName] $x $y]
        continue
      }
      set inst [$driver getInst]
      lassign [$driver getAvgXY] found x y
      set master [$inst getMaster]
      set fixed_size [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
      set stronger [expr {$fixed_size ? "" : [faster_master $master]}]
      if {$stronger eq "" && !$fixed_size} {
        set stronger [stronger_master $master]
      }
      if {$stronger ne ""} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $stronger
        $inst setDoNotTouch $held
      } elseif {[$net isDoNotTouch]} {
        continue
      } elseif {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        incr changed [buffer_after_driver $net [$inst getName]/[[$driver getMTerm] getName] $x $y]
        continue
      } else {
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found load_x load_y
            lappend loads [list $iterm [expr {abs($load_x - $x) + abs($load_y - $y)}] $load_x $load_y]
          }
        }
        if {[llength $loads] == 0 || [dict exists $::buffered_drivers [$net getName]]} {
          continue
        }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set sum_x 0
        set sum_y 0
        foreach load $loads {
          incr sum_x [lindex $load 2]
          incr sum_y [lindex $load 3]
        }
        set load_x [expr {$sum_x / [llength $loads]}]
        set load_y [expr {$sum_y / [llength $loads]}]
        if {abs($load_x - $x) + abs($load_y - $y) > $::halfway_reach * $dbu} {
          dict set ::buffered_drivers [$net getName] 1
          lassign [halfway_place $x $y $load_x $load_y] place_x place_y
          puts [format "eco: %s gets a buffer at (%.1f, %.1f) on its way to loads %.1f um off" [$net getName] \
            [expr {double($place_x) / $dbu}] [expr {double($place_y) / $dbu}] \
            [expr {double(abs($load_x - $x) + abs($load_y - $y)) / $dbu}]]
          set load [first_load $net]
          insert_buffer -buffer_cell $::strong_buffer -net [get_nets [$net getName]] \
            -location [list [expr {double($place_x) / $dbu}] [expr {double($place_y) / $dbu}]] \
            -buffer_name eco_buffer -net_name eco_net
          place_new_buffer $load $place_x $place_y
          incr changed
          continue
        }
        if {[llength $loads] < 2} {
          continue
        }
        dict set ::buffered_drivers [$net getName] 1
        set far [lrange [lsort -integer -index 1 $loads] [expr {[llength $loads] / 2}] end]
        set sum_x 0
        set sum_y 0
        foreach load $far {
          incr sum_x [lindex $load 2]
          incr sum_y [lindex $load 3]
        }
        set place_x [expr {$sum_x / [llength $far]}]
        set place_y [expr {$sum_y / [llength $far]}]
        insert_buffer -buffer_cell $::strong_buffer -load_pins [lmap load $far \
          {get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}] \
          -location [list [expr {double($place_x) / $dbu}] [expr {double($place_y) / $dbu}]] \
          -buffer_name eco_buffer -net_name eco_net
        place_new_buffer [lindex $far 0 0] $place_x $place_y
      }
      incr changed
    }
    legalize_new_buffers
    puts "eco: pass $pass, $changed nets over [format %.1f $aim] ps given stronger drivers"
    if {$changed == 0} {
      break
    }
  }
  hold_scan_enable
}

source [file dirname [info script]]/repair.tcl
