# Engine global routing, with the network bus held to M6 and M7 over the partitions

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/route_common.tcl
read_physical
set ::clock_tree_built 1
load_stage_by_corner 8_cts
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers
estimate_like_extraction
set block [ord::get_db_block]

# Network bus and scan paths
# The bus crosses the lanes on M7 and leaves the channels' lower layers to the lane-to-gate traffic.
source $flow_dir/engine_nets.tcl
hold_upper_nets

# Layer adjustments
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Routes
# Overflow stops the stage here, because detailed routing never recovers from it.
global_route -guide_file $build_dir/route.guide -congestion_report_file $build_dir/congestion.rpt \
  -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Bridge cells
# Their size was held until the routes put the bridge wires on M6 and M7, and from here repair may
# size them by the routed wire.
foreach inst [$block getInsts] {
  if {[string match bridge_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Drivers too weak for their routes
# A net that the routes make slower than the aim gets its driver one drive larger a round, among
# the cells of the same function and threshold, and a net that the largest one leaves slow is split.
# Clock nets are held to their own aim.
proc stronger_master {master} {
  if {![regexp {^(.+x)([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base drive fraction fast suffix]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {[regexp "^[string map {. \\.} $base](\[0-9\]+)f?[string map {. \\.} $suffix]\$" [$candidate getName] -> other]
          && $other > $drive && $other < $best_drive && [llength [$candidate getMTerms]] == [llength [$master getMTerms]]} {
        set best $candidate
        set best_drive $other
      }
    }
  }
  return $best
}

proc strengthen_drivers {nets limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strengthened 0
  foreach net $nets {
    if {[lindex [net_worst_slew $net] 0] <= $limit} {
      continue
    }
    # The bus repeaters are fixed in their rows, where a larger cell would overlap its neighbours
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]
        || [[$driver getInst] getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set inst [$driver getInst]
    # Held cells (the bus and scan-enable buffers) are held against repair, not against a size
    set stronger [stronger_master [$inst getMaster]]
    if {$stronger ne ""} {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $stronger
      $inst setDoNotTouch $held
      incr strengthened
      continue
    }
    if {[$net isDoNotTouch]} {
      continue
    }

    # The largest driver left it slow, so the wire is cut: a repeater halfway out takes the loads
    # beyond half the farthest load's distance. A reset branch from x = 187 to 278 um with all 15
    # loads at its far end read 160 ps once extracted, and a repeater at the loads would have left
    # that whole wire on the driver.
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
    # A level that sets split_min_reach cuts no repeater's own net and no net shorter than that,
    # since rounds chained sixteen BUFx12f behind one full adder this way, for -89 ps.
    if {[info exists ::split_min_reach] && ([string match route_repeater* [[$driver getInst] getName]]
        || $reach < $::split_min_reach * $dbu)} {
      continue
    }
    set far {}
    foreach load $loads {
      if {[lindex $load 1] > $reach / 2} {
        lappend far $load
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $far {
      incr sum_x [lindex $load 2]
      incr sum_y [lindex $load 3]
    }
    set x [expr {($driver_x + double($sum_x) / [llength $far]) / 2 / $dbu}]
    set y [expr {($driver_y + double($sum_y) / [llength $far]) / 2 / $dbu}]
    set repeater [insert_buffer -buffer_cell $::strong_repeater -load_pins [lmap load $far \
      {get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}] \
      -location [list $x $y] \
      -buffer_name route_repeater -net_name route_repeater]

    # A repeater whose loads all lie in one region joins it, or the legalizer would push it back
    # out to the region's edge, and the wire into the region with it.
    set groups {}
    foreach load $far {
      set group [[[lindex $load 0] getInst] getGroup]
      dict set groups [expr {$group eq "NULL" ? "none" : [$group getName]}] $group
    }
    if {[dict size $groups] == 1 && ![dict exists $groups none]} {
      [lindex [dict values $groups] 0] addInst [$block findInst [get_full_name $repeater]]
    }
    incr strengthened
  }
  return $strengthened
}

proc sharpen_nets {clock_limit signal_limit} {
  set clocks [clock_nets]
  set clock_names {}
  foreach net $clocks {
    dict set clock_names [$net getName] 1
  }
  set signals {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $clock_names [$net getName]]} {
      lappend signals $net
    }
  }

  for {set round 0} {$round < 8} {incr round} {
    set clock_count [strengthen_drivers $clocks $clock_limit]
    set signal_count [strengthen_drivers $signals $signal_limit]
    puts "drivers made larger: $clock_count on clock nets, $signal_count on signal nets"
    if {$clock_count + $signal_count == 0} {
      break
    }
    estimate_parasitics -global_routing
  }

  # The port budgets count from the mean clock arrival, which new clock drivers move
  if {$round > 0} {
    read_constraints
    estimate_parasitics -global_routing
  }
}

# Repair on the routes
# Limits are not repaired here. On global routes the repair also buffers every net over a partition
# against crosstalk, which no limit asks for: it added 5,000 buffers, lost 260 ps and overflowed the
# side channels. Timing is repaired where it misses, and weak drivers are then sized up, clock
# drivers among them, since hold repair sizes drivers down (775 in one round) and left channel nets
# at 150 ps on the global routes. The constraints are read again after a clock driver changes,
# because a larger one moves the clock gates' edges that the enables from the ports must meet.
# Setup repair adds no buffers here. The misses are scan_out paths through chains of the placer's
# buffers, which only buffer removal and sizing mend, and against the partitions of release 1.1 a
# repair free to buffer removed 699 buffers, added 4,291 and overflowed the east side channel.
for {set round 0} {$round < 2} {incr round} {
  global_route -start_incremental
  if {[worst_slack -max] < 0} {
    set hold_start [instance_names]
    repair_timing -setup -skip_pin_swap -skip_buffering
    record_hold_cells 9_grt $hold_start hold*
  }
  set hold_start [instance_names]
  repair_timing -hold -hold_margin $route_hold_margin
  record_hold_cells 9_grt $hold_start
  sharpen_nets [expr {$clock_slew_limit - 5}] $signal_slew_aim
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  set over 0
  foreach net [clock_nets] {
    if {[lindex [net_worst_slew $net] 0] > $clock_slew_limit - 5} {
      incr over
    }
  }
  if {$over == 0 && [worst_slack -max] >= 0 && [worst_slack -min] >= 0} {
    break
  }
}

check_placement -verbose
# The global routes read clock nets about a fifth slower than extraction does (79.9 against 61.4 ps
# on one net), and the routing stage holds the extracted nets to the limit, so here it has 10 ps more.
check_clock_slew [expr {$clock_slew_limit + 10}] $build_dir/clock_slew_grt.rpt
set report $build_dir/grt_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
corner_slacks
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 9_grt
