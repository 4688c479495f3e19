# Head lane ECO on the base's routed lane

# Margins
# The base is extracted by the flow's rules, which read the lane's worst nets 3 to 6 ps slower than
# sign-off, so 5% under the 90 ps limit is enough. Hold gets 6 ps past the 10 ps uncertainty, because flat
# timing of the top can read a partition's hold a few ps worse than the partition alone.
set eco_slew_margin 5
set eco_late_margin 20
set eco_hold_margin 6
set eco_change_share 3
set eco_rounds 6

source [file dirname [info script]]/repair.tcl
