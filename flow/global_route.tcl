# Global routing and timing repair on the global routes

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/route_common.tcl
read_physical
set ::clock_tree_built 1
load_stage_by_corner 8_cts
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers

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
set hold_start [instance_names]
if {[info exists setup_repair_failing_only] && $setup_repair_failing_only} {
  repair_failing_setup
} else {
  repair_timing -setup -skip_pin_swap
}
record_hold_cells 9_grt $hold_start hold*
set hold_start [instance_names]
repair_timing -hold -hold_margin $hold_margin
record_hold_cells 9_grt $hold_start
strengthen_port_drivers
split_scan_enable_nets $scan_enable_slew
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
