# Router options beyond OpenROAD's own, for the layout stages

# The router's tree builder spends skew on setup unless it is bounded, and aims at the libraries'
# slew limit unless it is told another.
proc tree_limits {slew skew} {
  return [list -max_slew $slew -max_skew $skew]
}

# Estimates foretell extraction from these rules. The router keeps them in force over the
# platform's setRC.tcl only while PLATFORM_DIR names the platform.
proc estimate_from_rules {rules} {
  set ::env(PLATFORM_DIR) [file dirname $rules]
  set_extraction_rules_file -flow $rules
}

# A built tree evened out by skew alone, without looking at the data paths
proc even_out_clock_tree {skew} {
  repair_clock_tree -max_skew $skew -no_timing -rounds 4
}

# Setup repair that changes only the cells of failing paths. The router's default also sizes and
# buffers paths that meet, for area, and on the lane's global routes it added 1,636 buffers and
# removed 252 to mend 15 endpoints.
proc repair_failing_setup {} {
  repair_timing -setup -skip_pin_swap -few_cells
}

# Setup repair of failing paths by sizing in place, for the ECO on a routed database: no buffers,
# no cell moves and no change to the clock tree, which the frozen revision keeps.
proc repair_setup_in_place {} {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -few_cells -skip_buffering -skip_buffer_removal \
    -skip_cell_moves -skip_last_gasp
}

# Nets held to a range of routing layers, which the routers and repairs keep to; nets behind new
# buffers take the range over.
proc hold_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
