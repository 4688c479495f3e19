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

# Regions of the top's logic
foreach entry $logic_regions {
  lassign $entry path x1 y1 x2 y2
  set region [odb::dbRegion_create $block ${path}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round([expr $x1] * $dbu)}] [expr {round([expr $y1] * $dbu)}] \
    [expr {round([expr $x2] * $dbu)}] [expr {round([expr $y2] * $dbu)}]
  set group [odb::dbGroup_create $region ${path}_group]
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
  puts "region $path: $members instances"
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros
save_stage 1_floorplan
