# Engine pins by interface and edge, above the partitions

source [file dirname [info script]]/common.tcl
load_stage 2_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set core_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set lane_width [expr {double([[[ord::get_db] findMaster lstm_lane] getWidth]) / $dbu}]

# The pin placer closes every edge slot where a partition touches the die, on all layers, though the
# partitions stop at M5. So the pins are spread by hand over the M6 and M7 tracks of their stretch,
# in bit order, leaving out the tracks under the supply mesh and those taken by an earlier group. A
# port named by two groups goes with the first.
lassign $pin_layers horizontal_layer vertical_layer

# Supply straps across each pin layer, 0.1 um wider on both sides
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $pin_layers} {
        continue
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend straps([$layer getName]) [list [expr {[$box yMin] - 0.1 * $dbu}] [expr {[$box yMax] + 0.1 * $dbu}]]
      } else {
        lappend straps([$layer getName]) [list [expr {[$box xMin] - 0.1 * $dbu}] [expr {[$box xMax] + 0.1 * $dbu}]]
      }
    }
  }
}

proc under_strap {layer_name track} {
  foreach span $::straps($layer_name) {
    if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

proc free_tracks {layer_name begin end edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set free {}
  foreach track [lsort -integer -unique $tracks] {
    set position [expr {double($track) / $dbu}]
    if {$position < $begin || $position > $end || [info exists ::taken($edge,$track)]} {
      continue
    }
    if {[under_strap $layer_name $track]} {
      continue
    }
    lappend free [list $position $track]
  }
  return $free
}

foreach group $pin_groups {
  lassign $group edge begin end patterns
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -dictionary -unique $names]
  set names [lmap name $names {expr {[info exists placed($name)] ? [continue] : $name}}]
  set layer [expr {$edge in {left right} ? $horizontal_layer : $vertical_layer}]
  set slots [free_tracks $layer [expr $begin] [expr $end] $edge]
  set count [llength $names]
  if {[llength $slots] < $count} {
    error "pins $patterns: $count pins, [llength $slots] free tracks on $edge"
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * [llength $slots] / $count)}]] along track
    set taken($edge,$track) 1
    switch $edge {
      left {set location [list 0 $along]}
      right {set location [list $core_width $along]}
      bottom {set location [list $along 0]}
      top {set location [list $along $core_height]}
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -force_to_die_boundary
    set placed([lindex $names $i]) 1
  }
  puts "pins $patterns: $count on $layer along the $edge edge"
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports have no pin"
}

# Bus repeaters under their bits
# Each repeater stands in the repeater rows right under its bit's pins, so both halves of the bit
# run straight on M7. The placer left them up to 90 um off their bits in rows this full, so they
# are placed here, nearest first to the pin's column, and fixed.
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc free_at {row x1 x2} {
  if {![dict exists $::occupied $row]} {
    return 1
  }
  foreach span [dict get $::occupied $row] {
    lassign $span left right
    if {$x1 < $right && $left < $x2} {
      return 0
    }
  }
  return 1
}
set placed_repeaters 0
foreach inst [$block getInsts] {
  if {![string match bus_repeater* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set flop [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  if {![regexp {\[([0-9]+)\\?\]} [[$flop getInst] getName] -> bit]} {
    error "bus repeater [$inst getName] is not behind a stage 1 register"
  }
  lassign [[$block findBTerm "net_in_data\[$bit\]"] getFirstPinLocation] found pin_x pin_y
  set box [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y < [$box yMin] || $row_y >= [$box yMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr {$row_x + (($pin_x - $width / 2 - $row_x) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      set x [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
      if {$x >= [$box xMin] && $x + $width <= [$box xMax] && [free_at $row_y $x [expr {$x + $width}]]} {
        set distance [expr {abs($x + $width / 2 - $pin_x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $row_y [$row getOrient]]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "no room for [$inst getName] in its repeater rows"
  }
  lassign $best distance x row orient
  $inst setOrient $orient
  $inst setLocation $x $row
  $inst setPlacementStatus FIRM
  dict lappend occupied $row [list $x [expr {$x + $width}]]
  incr placed_repeaters
}
puts "bus repeaters: $placed_repeaters placed under their bits"

save_stage 3_pins
