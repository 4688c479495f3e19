# Fill, the routed level's files, and its extracted timing at both corners

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/route_common.tcl
read_physical
set ::clock_tree_built 1
set routed_stage 10_route
if {[info exists ::env(ROUTED_STAGE)]} {
  set routed_stage $::env(ROUTED_STAGE)
}
load_stage_by_corner $routed_stage
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]

# Fill
# Filler cells carry only their rails, so they go in after routing without touching a wire.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies

# Files
# Extraction drops the router's patches, so everything is written before it.
save_stage 11_final
write_def $build_dir/final.def
write_db $build_dir/final.odb
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $build_dir/final.v

# Extracted timing
read_corner_parasitics $build_dir/final.spef
set slacks [corner_slacks]
set report $build_dir/final_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $report
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.rpt
check_clock_slew $clock_slew_limit $build_dir/clock_slew_final.rpt
check_scan_enable_slew $scan_enable_limit

# SRAM inputs at the fast corner
# Hold into the SRAMs is met mostly by their early clocks, so its slack is kept apart from the rest.
set handle [open $build_dir/sram_hold.rpt w]
puts $handle "# sram worst_input_hold_ps_fast"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -glob [lmap pin $inputs {get_full_name $pin}] */clk]
  set worst ""
  foreach path [find_timing_paths -to [get_pins $inputs] -path_delay min -corner fast -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $handle [format "%s %.1f" [$inst getName] $worst]
}
close $handle

# Figures
set handle [open $build_dir/final_figures.txt w]
dict for {corner figures} $slacks {
  lassign $figures setup hold
  puts $handle [format "setup_%s_ps %.1f\nhold_%s_ps %.1f" $corner $setup $corner $hold]
}
foreach corner {slow fast} {
  puts $handle [format "insertion_%s_ps %.1f" $corner [mean_clock_arrival core_clk $corner]]
}
close $handle
report_clock_skew
report_design_area
