# Hand-off views of a routed partition: its LEF, and the timing view of one corner (VIEW_CORNER)

source [file dirname [info script]]/common.tcl
source $flow_dir/route_common.tcl
read_physical

# One corner alone in the session, so the view gets that corner's clock-to-output and not the
# slow one. The SDC is read without the input driver, which would count into every arc.
set view_corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF typical TT} $view_corner]
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach master $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
foreach partition $partitions {
  read_liberty $build_dir/../$partition/abstract/$partition.$view_corner.lib
}
read_db $build_dir/11_final.odb
set ::clock_tree_built 1
set ::NO_DRIVING_CELL 1
read_constraints
read_spef $build_dir/final.spef

file mkdir $build_dir/abstract
write_timing_model -library_name ${design}_$view_corner -cell_name $design $build_dir/abstract/$level.$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
  trim_obstructions $build_dir/abstract/$level.lef
}
puts [format "views: %s at the %s corner, setup %.1f ps, hold %.1f ps" $design $view_corner \
  [worst_slack -max] [worst_slack -min]]
