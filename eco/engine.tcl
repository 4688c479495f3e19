# Top ECO on the base's routed top, around the ECO'd partitions

# Margins
# The base is extracted by the flow's rules, which read the lane's worst nets 3 to 6 ps slower than
# sign-off, so 5% under the 90 ps limit is enough. Hold gets 6 ps past the 10 ps uncertainty, because flat
# timing of the top can read a partition's hold a few ps worse than the partition alone.
set eco_slew_margin 5
set eco_late_margin 20
set eco_hold_margin 6
set eco_change_share 3
set eco_rounds 6

# Network bus
# Each bus bit runs about 115 um on M7 over a lane, from a fixed driver or repeater in a channel to
# the next, with no room for a buffer in between. A BUFx4 gives such a net up to 132 ps, so each
# round sizes the bus cells up, a step at a time, until every bus net is under the first round's
# aim. The cells stay held for the other repairs, which would put buffers over the lanes.
set bus_sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R
  BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
proc eco_level_repairs {} {
  set aim [expr {90.0 * (1.0 - $::eco_slew_margin / 100.0)}]
  set bus {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^bus_(driver|repeater)[0-9]+$} [$inst getName]]} {
      lappend bus $inst
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set sized 0
    foreach inst $bus {
      set net [[$inst findITerm Y] getNet]
      set size [lsearch $::bus_sizes [[$inst getMaster] getName]]
      while {$size >= 0 && $size < [llength $::bus_sizes] - 1 && [lindex [net_worst_slew $net] 0] > $aim} {
        incr size
        $inst setDoNotTouch 0
        replace_cell [get_cells [$inst getName]] [get_lib_cells */[lindex $::bus_sizes $size]]
        $inst setDoNotTouch 1
        incr sized
      }
    }
    puts "eco: network bus pass $pass, $sized steps up"
    if {$sized == 0} {
      break
    }
  }
}

source [file dirname [info script]]/repair.tcl
