# Detailed placement and the placed timing report

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
load_stage 6_repair
set_routing_layers -signal $routing_layers -clock $routing_layers

detailed_placement
improve_placement
check_placement -verbose
check_macros
check_supplies
check_grid

# Placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
set report $build_dir/placed_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_design_area >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 7_detail
