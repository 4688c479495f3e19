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
add_pdn_stripe -grid core -layer M6 -width $mesh_strap -spacing 0.096 -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M7 -width $mesh_strap -spacing 0.096 -pitch $mesh_pitch -offset $mesh_offset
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
