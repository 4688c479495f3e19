# Engine pins by interface and edge, above the partitions

source [file dirname [info script]]/common.tcl
load_stage 2_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set core_height [expr {double([[$block getDieArea] dy]) / $dbu}]

# The pin placer closes every edge slot where a partition touches the die, on all layers, though the
# partitions stop at M5. So the pins are spread by hand over the M6 and M7 tracks of their stretch,
# in bit order, leaving out the tracks under the supply mesh and those taken by an earlier group. A
# port named by two groups goes with the first.
lassign $pin_layers horizontal_layer vertical_layer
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
    set phase [expr {fmod($position - $::mesh_offset + $::mesh_strap / 2 + 0.1, $::mesh_pitch)}]
    if {$phase >= 0 && $phase < $::mesh_width + 0.2} {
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

save_stage 3_pins
