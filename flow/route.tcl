# Detailed routing, then a repair round on extracted wires where timing misses

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/route_common.tcl
read_physical
set ::clock_tree_built 1
load_stage_by_corner 9_grt
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers
estimate_like_extraction

# Start only on timing near closure
# A setup miss at global route of more than route_start_slack would only be paid for again after
# a long detailed route, so the stage stops instead.
# The port budgets count from the mean clock arrival, which the constraints take from the
# parasitics present when they are read
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < -$route_start_slack || $hold < 0} {
  error "timing at global route is too far from closure for detailed routing"
}

# Route
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
set violations [route_violations $build_dir/route_drc.rpt]
puts "detailed route: $violations violations"

# Extraction drops the router's patches, so the stage is saved first
save_stage 10_route
read_corner_parasitics $build_dir/route.spef

# One repair round where the extracted timing misses, or keeps less setup slack than the level's
# route_setup_target
set setup_target 0
if {[info exists route_setup_target]} {
  set setup_target $route_setup_target
}
# An empty list of hold cells when the round does not run
close [open $build_dir/hold_cells.10_route.list w]
if {[worst_slack -max] < $setup_target || [worst_slack -min] < $hold_margin} {
  puts [format "extracted: setup %.1f ps, hold %.1f ps, repairing" [worst_slack -max] [worst_slack -min]]
  global_route -start_incremental
  repair_design
  set hold_start [instance_names]
  repair_timing -setup -skip_pin_swap -setup_margin $setup_target
  record_hold_cells 10_route $hold_start hold*
  set hold_start [instance_names]
  repair_timing -hold -hold_margin $hold_margin
  record_hold_cells 10_route $hold_start
  strengthen_port_drivers
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
  set violations [route_violations $build_dir/route_drc.rpt]
  puts "detailed route after repair: $violations violations"
  save_stage 10_route
  read_corner_parasitics $build_dir/route.spef
}

set report $build_dir/route_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
corner_slacks
report_tns
check_clock_slew $clock_slew_limit $build_dir/clock_slew_route.rpt
if {$violations > 0} {
  error "$violations routing violations are left"
}
