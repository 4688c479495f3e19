# Engine outline, partitions, regions of the top's logic and taps

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Partition sizes, from their abstracts
proc master_size {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no abstract for $name"
  }
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}
lassign [master_size lstm_lane] lane_width lane_height
lassign [master_size lstm_gate] gate_width gate_height

# Outline
set die_height $gate_height
set edge_strip [expr {($die_height - 2 * $lane_height - $middle_channel) / 2}]
set side_channel [expr {($die_aspect * $die_height - 2 * $lane_width - $gate_width) / 2}]
set side_channel [expr {round($side_channel / $site_width) * $site_width}]
set die_width [expr {2 * $lane_width + 2 * $side_channel + $gate_width}]
puts [format "outline %.3f x %.3f um, side channels %.3f um, middle channels %.3f um, edge strips %.3f um" \
  $die_width $die_height $side_channel $middle_channel $edge_strip]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Partitions
# place_macro without -exact moves a mirrored copy by less than a track, so that its pins land on the
# top's routing tracks.
foreach entry $macros {
  lassign $entry path master orientation x_expression y_expression
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*${path}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "partition $path ($master): [llength $found] instances match"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list [expr $x_expression] [expr $y_expression]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Bus repeater rows
# Each bus bit is re-buffered halfway, in the rows along the centre line of the middle channel
# below it. Those rows are kept out of every other region.
set channel_bottom [expr {$edge_strip + $lane_height}]
set channel_top [expr {$channel_bottom + $middle_channel}]
set repeater_bottom [expr {$channel_bottom + floor($middle_channel / 2 / $row_height - 1 + 1e-6) * $row_height}]
set repeater_top [expr {$repeater_bottom + $bus_repeater_rows * $row_height}]

# Regions of the top's logic
# A region's box that spans the middle channel leaves out the repeater rows, so it has two parts.
proc box_parts {x1 y1 x2 y2} {
  if {$y1 < $::repeater_top - 1e-6 && $y2 > $::repeater_bottom + 1e-6} {
    return [list [list $x1 $y1 $x2 $::repeater_bottom] [list $x1 $::repeater_top $x2 $y2]]
  }
  return [list [list $x1 $y1 $x2 $y2]]
}

proc make_region {name boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block ${name}_region]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  return [odb::dbGroup_create $region ${name}_group]
}

# Logic that belongs to a region's registers
# The cells that feed only the D pins of the group's registers, through logic, and those that drive
# only ports, join the group. Without them the reset gate of a bus bit stood in a side channel and
# the merge of the read words stayed outside the capture's region.
proc join_cone {group} {
  set queue {}
  foreach inst [$group getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend queue [$inst findITerm D]
    }
  }
  set joined 0
  while {[llength $queue]} {
    set iterm [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set own 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} {
          set own 0
        }
      }
    }
    if {!$own} {
      continue
    }
    $group addInst $inst
    incr joined
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend queue $input
      }
    }
  }
  foreach inst [$group getInsts] {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set cell [$load getInst]
        if {[$cell getGroup] ne "NULL" || ![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
          continue
        }
        set net [[$cell findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] > 0} {
          $group addInst $cell
          incr joined
        }
      }
    }
  }
  return $joined
}

foreach entry $logic_regions {
  lassign $entry path x1 y1 x2 y2
  set name [regsub -all {[^A-Za-z0-9]+} $path _]
  set group [make_region $name [box_parts [expr $x1] [expr $y1] [expr $x2] [expr $y2]]]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "${path}.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "region $path holds no instance"
  }
  set cone [join_cone $group]
  puts "region $path: $members instances and $cone cells of their logic"
}

# Bridge regions
# Each side channel holds the drivers and receivers of the nets that cross the gate column in a
# band north and a band south of the middle channels. The placement stage fills them.
set north_band [expr {$channel_top + $bridge_band_offset}]
set south_band [expr {$channel_bottom - $bridge_band_offset - $bridge_band_height}]
foreach {side x1} [list west $lane_width east [expr {$die_width - $lane_width - $side_channel}]] {
  foreach {band y1} [list north $north_band south $south_band] {
    make_region bridge_${side}_${band} [list [list $x1 $y1 [expr {$x1 + $side_channel}] [expr {$y1 + $bridge_band_height}]]]
  }
}

# Bus repeaters
# Stage 1 drives each bit through a buffer beside its register, and a second buffer in the repeater
# rows halves the 230 um run on M7. Both wires are held, since the repairs would price them at the
# lower layers' 32 ohm/um and cut them into chains.
# One region a side, since the placer shared out a single two-part region's repeaters across the die.
set repeaters [list \
  [make_region bus_repeaters_west [list [list 0 $repeater_bottom $lane_width $repeater_top]]] \
  [make_region bus_repeaters_east [list [list [expr {$die_width - $lane_width}] $repeater_bottom $die_width $repeater_top]]]]
set stage1 [$block findGroup u_net_stage1_group]
set built 0
foreach inst [$block getInsts] {
  if {![regexp {^u_net_stage1\.u_data\.q\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] || ![regexp {^DFF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  set loads [lmap iterm [lsearch -all -inline -not [$net getITerms] [$inst findITerm QN]] \
    {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set driver [insert_buffer -buffer_cell $bus_driver_buffer -load_pins $loads -buffer_name bus_driver \
    -net_name bus_bit]
  set repeater [insert_buffer -buffer_cell $bus_repeater_buffer -load_pins $loads -buffer_name bus_repeater \
    -net_name bus_half]
  set driver [$block findInst [get_full_name $driver]]
  set repeater [$block findInst [get_full_name $repeater]]
  $stage1 addInst $driver
  [lindex $repeaters [expr {$bit < 256 ? 0 : 1}]] addInst $repeater
  foreach cell [list $driver $repeater] {
    $cell setDoNotTouch 1
    [[$cell findITerm Y] getNet] setDoNotTouch 1
  }
  incr built
}
puts "bus: $built bits with a driver and a repeater"

# Bus and scan nets on the upper layers, ahead of every repair
source $flow_dir/engine_nets.tcl
hold_upper_nets

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros
save_stage 1_floorplan
