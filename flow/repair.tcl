# Slew, capacitance and fanout repair on the placed netlist

source [file dirname [info script]]/common.tcl
load_stage 5_gpl
set_routing_layers -signal $routing_layers -clock $routing_layers

estimate_parasitics -placement
repair_design

# Setup repair before legalization
# Without it the broadcast of the hidden operands to both trees misses by about 150 ps at this stage.
repair_timing -setup -skip_pin_swap
report_worst_slack -max
report_tns

save_stage 6_repair
