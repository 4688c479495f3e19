# Pins by interface and edge

source [file dirname [info script]]/common.tcl
load_stage 2_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set core_height [expr {double([[$block getDieArea] dy]) / $dbu}]

foreach group $pin_groups {
  lassign $group edge begin end patterns
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names \
    -region $edge:[format %.3f [expr $begin]]-[format %.3f [expr $end]]
}

# The grid is built first, so the placer leaves out the edge slots on the M5 straps, which run out to
# the north and south edges as the supply pins.
# M4 is horizontal and M5 vertical, so east and west pins are on M4 and north and south pins on M5.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

save_stage 3_pins
