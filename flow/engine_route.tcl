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

# Network bus
# Every net on the way from a stage 1 register to stage 2, repeaters and the reset gate included,
# is held to the upper layers, so the bus crosses the lanes and the gate on M7 and leaves the
# channels' lower layers to the lane-to-gate traffic.
proc bus_nets {} {
  set block [ord::get_db_block]
  set reaches {}
  set found {}
  foreach inst [$block getInsts] {
    if {![string match u_net_stage1.* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && [bus_walk $net reaches]} {
      lappend found {*}[dict keys [dict filter $reaches value 1]]
    }
  }
  return [lsort -unique $found]
}

# True where the net leads to a stage 2 register or clock gate through logic alone
proc bus_walk {net reaches_name} {
  upvar $reaches_name reaches
  set name [$net getName]
  if {[dict exists $reaches $name]} {
    return [dict get $reaches $name]
  }
  dict set reaches $name 0
  set result 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG)} $master]} {
      if {[string match u_net_stage2.* [$inst getName]]} {
        set result 1
      }
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [bus_walk [$output getNet] reaches]} {
        set result 1
      }
    }
  }
  dict set reaches $name $result
  return $result
}

set nets [bus_nets]
if {[llength $nets] < 513} {
  error "network bus: [llength $nets] nets found, fewer than its 513 bits"
}
set_net_routing -layers $bus_layers [get_nets $nets]
puts "network bus: [llength $nets] nets on $bus_layers"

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

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt
estimate_parasitics -global_routing

check_placement -verbose
check_clock_slew $clock_slew_limit $build_dir/clock_slew_grt.rpt
set report $build_dir/grt_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
corner_slacks
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 9_grt
