# Placed abstract of a partition: its LEF, and the timing view of one corner

source [file dirname [info script]]/common.tcl
load_stage 7_detail
set_routing_layers -signal $routing_layers -clock $routing_layers
estimate_parasitics -placement

file mkdir $build_dir/abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/abstract/$level.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
  trim_obstructions $build_dir/abstract/$level.lef
}
