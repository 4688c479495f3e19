# Engine power grid: channel rails, the M6 and M7 mesh, and vias down to the partitions

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channels and mesh
# The M5 straps reach the rails of the channels only, since the partitions' own M5 lies under the
# mesh everywhere else.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $mesh_strap -spacing 0.096 -pitch $mesh_pitch -offset $mesh_row_offset

# Edge rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
foreach row [list [expr {$mesh_strap / 2}] [expr {$die_height - $mesh_width - $mesh_strap / 2}]] {
  add_pdn_stripe -grid core -layer M6 -width $mesh_strap -spacing 0.096 -pitch $mesh_pitch -offset $row \
    -number_of_straps 1
}

# M7 by column
# Pairs keep the phase of the mesh offset and lie wholly over their column.
proc add_column {instance_names pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [lmap name $instance_names {[$block findInst $name] getBBox}]
  set left [expr {double([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]) / $dbu}]
  set right [expr {double([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / $dbu}]
  set first [expr {$::mesh_offset + ceil(($left + $::mesh_strap / 2 - $::mesh_offset) / $pitch - 1e-6) * $pitch}]
  set count [expr {int(floor(($right - $::mesh_width + $::mesh_strap / 2 - $first) / $pitch + 1e-6)) + 1}]
  add_pdn_stripe -grid core -layer M7 -width $::mesh_strap -spacing 0.096 -pitch $pitch -offset $first \
    -number_of_straps $count
  puts [format "M7 over %s: %d pairs at %.1f um from x %.3f um" $instance_names $count $pitch $first]
}
add_column {u_lane0 u_lane1} $mesh_pitch
add_column {u_gate} [expr {$mesh_pitch / 2}]
add_column {u_lane2 u_lane3} $mesh_pitch

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {lstm_lane lstm_gate} \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen
check_supplies
check_grid
save_stage 2_pdn
