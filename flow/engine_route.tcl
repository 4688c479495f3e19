# Engine global routing, with the network bus held to M6 and M7 over the partitions

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/route_common.tcl
read_physical
set ::clock_tree_built 1
load_stage_by_corner 8_cts
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers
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

# Clock nets over the limit on their routes
# A clock net that the routes make slower than its estimate gets a larger driver, one size a round.
proc sharpen_clock_nets {limit} {
  set sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
    BUFx24_ASAP7_75t_R}
  set db [ord::get_db]
  for {set round 0} {$round < 4} {incr round} {
    set sharpened 0
    foreach net [clock_nets] {
      if {[lindex [net_worst_slew $net] 0] <= $limit} {
        continue
      }
      set inst [[$net getFirstOutput] getInst]
      set index [lsearch $sizes [[$inst getMaster] getName]]
      if {$index >= 0 && $index < [llength $sizes] - 1} {
        $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
        incr sharpened
      }
    }
    puts "clock nets: $sharpened drivers made larger"
    if {$sharpened == 0} {
      break
    }
    estimate_parasitics -global_routing
  }

  # The port budgets count from the mean clock arrival, which the new drivers moved
  if {$round > 0} {
    read_constraints
    estimate_parasitics -global_routing
  }
}

# Repair on the routes
# Limits are not repaired here. On global routes the repair also buffers every net over a partition
# against crosstalk, which no limit asks for: it added 5,000 buffers, lost 260 ps and overflowed the
# side channels. The clock drivers are sized first, since a larger one moves the clock gates' edges
# that the enables from the ports must meet, and timing is then repaired where it misses.
for {set round 0} {$round < 2} {incr round} {
  global_route -start_incremental
  sharpen_clock_nets [expr {$clock_slew_limit - 5}]
  if {[worst_slack -max] < 0} {
    repair_timing -setup -skip_pin_swap
  }
  repair_timing -hold -hold_margin $route_hold_margin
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
