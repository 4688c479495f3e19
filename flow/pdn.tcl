# Power grid: M1 and M2 rails, M5 straps as the block's supply pins, SRAMs joined from M4

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs
# The core's M5 straps cross every SRAM, so its grid only adds the vias down to the macro's M4 rings.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies
check_grid
save_stage 2_pdn
