# Slew, capacitance and fanout repair on the placed netlist

source [file dirname [info script]]/common.tcl
load_stage 5_gpl
set_routing_layers -signal $routing_layers -clock $routing_layers

estimate_parasitics -placement
repair_design
report_worst_slack -max
report_tns

save_stage 6_repair
