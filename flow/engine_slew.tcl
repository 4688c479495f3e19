# Slew repair of the routed top on its extracted wires

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/route_common.tcl
read_physical
set ::clock_tree_built 1
load_stage_by_corner 10_route
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]

# Timing before the repair
# The port budgets take the mean clock arrival from the parasitics present when the constraints
# are read, so they are read again once the wires are extracted.
read_corner_parasitics $build_dir/slew.spef
read_constraints
set slacks_before [corner_slacks]

# Nets with a pin over an aim at the slow corner
# scan_en's case is lifted, as in sign-off's electrical check, so that the scan-enable tree is seen.
proc slow_nets {aim report} {
  set block [ord::get_db_block]
  unset_case_analysis [get_ports scan_en]
  set_max_transition $aim [current_design]
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    if {[string first / $pin] >= 0} {
      set net [get_nets -quiet -of_objects [get_pins $pin]]
    } else {
      set net [get_nets -quiet -of_objects [get_ports $pin]]
    }
    if {$net ne ""} {
      dict set nets [get_full_name $net] [$block findNet [get_full_name $net]]
    }
  }
  return [dict values $nets]
}

# Stronger cells of the same function, weakest first
# The same cell at a faster threshold comes first, because it keeps the footprint and pins, so
# nothing moves and no wire changes. Then larger drives at the cell's own threshold. Fractional
# drives are left out, as the flow's dont_use list does.
proc drive_ladder {master} {
  if {![regexp {^(.+x)([0-9]+)f?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base drive suffix]} {
    return {}
  }
  set faster {}
  set found 0
  foreach threshold {R L SL} {
    if {$found} {
      set candidate [[ord::get_db] findMaster [regsub {_[A-Z]+$} [$master getName] _$threshold]]
      if {$candidate ne "NULL"} {
        lappend faster $candidate
      }
    }
    if {$suffix eq "_ASAP7_75t_$threshold"} {
      set found 1
    }
  }
  set pattern "^[string map {. \\.} $base](\[0-9\]+)f?[string map {. \\.} $suffix]\$"
  set ladder {}
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {[regexp $pattern [$candidate getName] -> other] && $other > $drive
          && [llength [$candidate getMTerms]] == [llength [$master getMTerms]]} {
        lappend ladder [list $other [$candidate getName] $candidate]
      }
    }
  }
  return [concat $faster [lmap step [lsort -integer -index 0 [lsort -index 1 $ladder]] {lindex $step 2}]]
}

# A fixed cell may take a wider master where the sites that it grows into are free
proc fits_in_place {inst master} {
  set box [$inst getBBox]
  set x_low [$box xMin]
  set y_low [$box yMin]
  set x_high [expr {$x_low + [$master getWidth]}]
  set y_high [expr {$y_low + [$master getHeight]}]
  set core [[ord::get_db_block] getCoreArea]
  if {$x_high > [$core xMax]} {
    return 0
  }
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x_high && [$other_box xMax] > $x_low && [$other_box yMin] < $y_high \
        && [$other_box yMax] > $y_low} {
      return 0
    }
  }
  return 1
}

# Sizes a net's driver up one step at a time until the net meets the aim. The masters that the
# driver had are recorded in changed, so a round can be undone.
proc size_driver {net aim changed_name} {
  upvar $changed_name changed
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  # The partitions are not ours to size. The bus repeaters are fixed in their rows, so they take a
  # faster threshold of the same footprint, or a wider master where the sites beside them are free,
  # and never move.
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set held [$inst isDoNotTouch]
  foreach candidate [drive_ladder [$inst getMaster]] {
    if {$fixed && [$candidate getWidth] != [[$inst getMaster] getWidth] && ![fits_in_place $inst $candidate]} {
      continue
    }
    if {![dict exists $changed [$inst getName]]} {
      dict set changed [$inst getName] [[$inst getMaster] getName]
    }
    $inst setDoNotTouch 0
    $inst swapMaster $candidate
    $inst setDoNotTouch $held
    if {[lindex [net_worst_slew $net] 0] <= $aim} {
      return 1
    }
  }
  return 0
}

# A net that the largest driver leaves slow gets one strong buffer for its loads beyond half the
# farthest load's distance, halfway between the driver and their centre. Placed beside the far
# loads, the buffer left the long wire on the driver, still over the aim.
proc buffer_far_loads {net buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net isDoNotTouch]} {
    return ""
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  set reach 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      lappend loads [list $iterm $distance $x $y]
      set reach [expr {max($reach, $distance)}]
    }
  }
  set far {}
  foreach load $loads {
    if {[lindex $load 1] > $reach / 2} {
      lappend far $load
    }
  }
  if {[llength $far] == 0} {
    return ""
  }
  set sum_x 0
  set sum_y 0
  foreach load $far {
    incr sum_x [lindex $load 2]
    incr sum_y [lindex $load 3]
  }
  set centre_x [expr {double($sum_x) / [llength $far]}]
  set centre_y [expr {double($sum_y) / [llength $far]}]
  set location [list [expr {($driver_x + $centre_x) / 2.0 / $dbu}] [expr {($driver_y + $centre_y) / 2.0 / $dbu}]]
  set buffer [insert_buffer -buffer_cell $buffer_cell -location $location \
    -load_pins [lmap load $far {get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}] \
    -buffer_name slew_buffer -net_name slew_buffer]

  # The channels' logic lies in exclusive regions, and a buffer in none was legalized back beside
  # its driver, so the long wire stayed on the driver and each round added another buffer there.
  # The buffer joins its far loads' region when they share one.
  set groups {}
  foreach load $far {
    set group [[[lindex $load 0] getInst] getGroup]
    dict set groups [expr {$group eq "NULL" ? "none" : [$group getName]}] $group
  }
  if {[dict size $groups] == 1 && ![dict exists $groups none]} {
    [lindex [dict values $groups] 0] addInst [$block findInst [get_full_name $buffer]]
  }
  return [get_full_name $buffer]
}

proc restore_master {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $held
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Takes a buffer out and joins its loads to its input net, which is returned
proc take_out_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $input
}

# An ECO route can stop on a pin without an access point, on a net that was not touched. Those
# nets lose their wires too and the route runs once more.
proc route_detail {} {
  lassign [split $::routing_layers -] bottom_layer top_layer
  set command [list detailed_route -output_drc $::build_dir/slew_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1]
  if {[catch $command message]} {
    puts "detailed route stopped: $message"
    set named {}
    foreach word [regexp -all -inline {[^\s,;:()']+} $message] {
      set net [[ord::get_db_block] findNet $word]
      if {$net ne "NULL"} {
        lappend named $net
      }
    }
    if {[llength $named] == 0} {
      error "detailed route stopped on no net that could be rerouted"
    }
    destroy_wires $named
    {*}$command
  }
  return [route_violations $::build_dir/slew_drc.rpt]
}

# ECO rounds
# Sign-off reads 1 to 3% over the flow's extraction, and the router's second pass moves other
# nets' wires, so nets are taken to 105 ps against the limit of 120. A reroute can detour nets
# that were not touched, so each round extracts again and repairs what the last one left.
# The last two rounds only size drivers. A buffer added in the last of six rounds was never judged
# on its routes, and against the recovered partitions three such buffers' input nets detoured
# around the centre to 160 to 187 um and read 121 to 168 ps.
set slew_aim 105
set sizing_aim 90
set repeater_cell BUFx12f_ASAP7_75t_R
set slew_rounds 8
set buffer_rounds 6
set max_buffer_shift 12.0
set changed {}
set buffers {}
set violations 0
for {set eco_round 0} {$eco_round < $slew_rounds} {incr eco_round} {
  set nets [slow_nets $slew_aim $build_dir/slew_aim.rpt]
  if {$eco_round > 0 && [llength $nets] == 0} {
    break
  }
  global_route -start_incremental

  # Drivers sized up, or one buffer
  set round_changed {}
  set round_buffers {}
  set buffered_nets {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set sized 0
    set buffered 0
    foreach net $nets {
      # A buffered net keeps its old wire's parasitics until it is routed again, so it is judged
      # after the route and never buffered twice.
      if {[dict exists $buffered_nets [$net getName]]} {
        continue
      }
      if {[size_driver $net $slew_aim round_changed]} {
        incr sized
      } elseif {$eco_round < $buffer_rounds && [set buffer [buffer_far_loads $net $repeater_cell]] ne ""} {
        lappend round_buffers $buffer
        dict set buffered_nets [$net getName] 1
        dict set buffered_nets [[[$block findInst $buffer] findITerm Y] getNet] getName] 1
        incr buffered
      }
    }
    puts "slew round $eco_round.$pass: [llength $nets] nets over $slew_aim ps, $sized sized, $buffered buffered"
    if {$sized + $buffered == 0} {
      break
    }
    set nets [slow_nets $slew_aim $build_dir/slew_aim.rpt]
  }

  # Sizing to the tighter aim, in the first round only
  # A net over 90 ps has its driver sized up only where sizing alone brings it under, and the
  # sizes are undone if they cost setup, since a larger driver loads the net before it.
  set sizing_changed {}
  if {$eco_round == 0} {
    read_constraints
    set setup_before_sizing [worst_slack -max -corner slow]
    foreach net [slow_nets $sizing_aim $build_dir/slew_sizing.rpt] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [dict exists $round_changed [[$driver getInst] getName]]
          || [dict exists $buffered_nets [$net getName]]} {
        continue
      }
      set trial {}
      if {[size_driver $net $sizing_aim trial]} {
        set sizing_changed [dict merge $sizing_changed $trial]
      } else {
        dict for {name master} $trial {
          restore_master [$block findInst $name] $master
        }
      }
    }
    read_constraints
    set setup_after_sizing [worst_slack -max -corner slow]
    puts [format "sizing to %d ps: %d drivers, setup %.1f ps before, %.1f after" $sizing_aim \
      [dict size $sizing_changed] $setup_before_sizing $setup_after_sizing]
    if {$setup_after_sizing < $setup_before_sizing - 1.0} {
      dict for {name master} $sizing_changed {
        restore_master [$block findInst $name] $master
      }
      set sizing_changed {}
      puts "sizing to $sizing_aim ps undone"
    }
  }

  # Legalize only the new and resized cells
  # A cell sized for the tighter aim that would have to move goes back to its old size and place,
  # since its move would reroute every net on it.
  set touched [concat [dict keys $round_changed] [dict keys $sizing_changed] $round_buffers]
  set locations {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
    if {[$inst getName] ni $touched && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement

  # A buffer that legalization moved further than a channel's width from its planned place is taken
  # out again, and its net is left to sizing. Against the recovered partitions the buffers of nets
  # that cross the gate column were moved up to 47 um, over to its far side, and the driver's wire
  # then detoured round the crowded centre to 160 to 187 um and read 121 to 168 ps.
  set dbu [$block getDbUnitsPerMicron]
  set placed_buffers {}
  set restored_nets {}
  foreach name $round_buffers {
    set inst [$block findInst $name]
    lassign [dict get $locations $name] planned_x planned_y
    lassign [$inst getLocation] x y
    if {abs($x - $planned_x) + abs($y - $planned_y) > $max_buffer_shift * $dbu} {
      lappend restored_nets [take_out_buffer $inst]
    } else {
      lappend placed_buffers $name
    }
  }
  if {[llength $restored_nets] > 0} {
    puts "slew round $eco_round: [llength $restored_nets] buffers taken out, moved over $max_buffer_shift um"
  }
  set round_buffers $placed_buffers
  set kept {}
  dict for {name master} $sizing_changed {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne [dict get $locations $name]} {
      restore_master $inst $master
      $inst setLocation {*}[dict get $locations $name]
    } else {
      dict set kept $name $master
    }
  }
  if {[dict size $kept] < [dict size $sizing_changed]} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]] && [dict get $locations [$inst getName]] ne [$inst getLocation]} {
      incr moved
    }
  }
  foreach {name master} [concat $kept $round_changed] {
    if {![dict exists $changed $name]} {
      dict set changed $name $master
    }
  }
  lappend buffers {*}$round_buffers
  puts "slew round $eco_round: [dict size $round_changed] cells resized to $slew_aim ps,\
    [dict size $kept] to $sizing_aim ps, [llength $round_buffers] buffers added, $moved cells moved"

  # Wires of every net on a new, resized or moved cell
  set rerouted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {!([dict exists $round_changed $name] || [dict exists $kept $name] || $name in $round_buffers
        || ([dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]))} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  foreach net $restored_nets {
    dict set rerouted [$net getName] $net
  }
  destroy_wires [dict values $rerouted]
  puts "slew round $eco_round: [dict size $rerouted] nets rerouted"
  global_route -end_incremental
  set violations [route_detail]
  puts "detailed route after slew round $eco_round: $violations violations"

  # The router can stop a few markers short, and a further call goes on from its wires. Extraction
  # refuses a layout with a short, so the stage stops if three further calls do not close the route.
  for {set call 2} {$violations > 0 && $call <= 4} {incr call} {
    set violations [route_detail]
    puts "detailed route after slew round $eco_round, call $call: $violations violations"
  }

  # Extraction drops the router's patches, so the stage is saved first
  save_stage 10_slew
  if {$violations > 0} {
    break
  }
  read_corner_parasitics $build_dir/slew.spef
  read_constraints
}
puts "slew repair: [dict size $changed] cells resized, [llength $buffers] buffers added"

# Checks
# A last round that finds no net breaks out of the loop with scan_en's case still lifted, which
# times scan_en into every clock gate in functional mode, so the constraints are read again.
read_constraints
set report $build_dir/slew_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
set slacks_after [corner_slacks]
set left [llength [slow_nets $slew_aim $build_dir/slew_left.rpt]]
read_constraints
puts "slew repair: $left nets left over $slew_aim ps"
# Rerouted nets can lose some setup, which is reported; the stage stops only on a negative slack
set failures {}
if {$violations > 0} {
  lappend failures "$violations routing violations are left"
}
# A net left over the aim is reported and judged by sign-off against the limit, since the aim
# keeps a margin below it
if {$left > 0} {
  puts "slew repair: $left nets are still over the aim of $slew_aim ps at the slow corner, see slew_left.rpt"
}
dict for {corner figures} $slacks_after {
  lassign $figures setup hold
  lassign [dict get $slacks_before $corner] setup_before hold_before
  puts [format "slew repair at %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps" $corner $setup_before $setup \
    $hold_before $hold]
  if {$setup < min(0.0, $setup_before)} {
    lappend failures [format "setup at %s fell from %.1f to %.1f ps" $corner $setup_before $setup]
  }
  if {$hold < min(0.0, $hold_before)} {
    lappend failures [format "hold at %s fell from %.1f to %.1f ps" $corner $hold_before $hold]
  }
}
check_clock_slew $clock_slew_limit $build_dir/clock_slew_slew.rpt
if {[llength $failures]} {
  error [join $failures "; "]
}
