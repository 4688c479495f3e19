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
