# Top ECO on the base's routed top, around the ECO'd partitions

# Margins
# The flow's extraction reads the worst nets a few ps slower than sign-off's (3 to 6 ps on the
# lane), so 5% under the 90 ps limit is enough. Hold gets 6 ps past the 10 ps uncertainty, because
# flat timing of the top can read a partition's hold a few ps worse than the partition alone.
set eco_slew_margin 5
set eco_late_margin 20
set eco_hold_margin 6
set eco_change_share 3
set eco_rounds 6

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

# A driver that cannot grow gets one BUFx4, which then grows like any other driver. A strong buffer
# there loaded weak registers with its input, and a second one behind the first, a pass later,
# built chains that took setup to -420 ps.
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

proc buffer_after_driver {net driver x y} {
  if {[dict exists $::buffered_drivers $driver]} {
    return 0
  }
  dict set ::buffered_drivers $driver 1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::first_buffer -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_buffer -net_name eco_net
  return 1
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
        if {[llength $loads] < 2 || [dict exists $::buffered_drivers [$net getName]]} {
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
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $::strong_buffer -load_pins [lmap load $far \
          {get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}] \
          -location [list [expr {double($sum_x) / [llength $far] / $dbu}] [expr {double($sum_y) / [llength $far] / $dbu}]] \
          -buffer_name eco_buffer -net_name eco_net
      }
      incr changed
    }
    puts "eco: pass $pass, $changed nets over [format %.1f $aim] ps given stronger drivers"
    if {$changed == 0} {
      break
    }
  }
  hold_scan_enable
}

source [file dirname [info script]]/repair.tcl
