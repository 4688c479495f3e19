# Router options beyond OpenROAD's own, for the layout stages

# The router's tree builder spends skew on setup unless it is bounded, and aims at the libraries'
# slew limit unless it is told another.
proc tree_limits {slew skew} {
  return [list -max_slew $slew -max_skew $skew]
}
