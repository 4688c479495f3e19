# Head lane ECO on the base's routed lane

# Margins
# The flow's extraction reads the worst nets a few ps slower than sign-off's (3 to 6 ps on the
# lane), so 5% under the 90 ps limit is enough. Hold gets 6 ps past the 10 ps uncertainty, because
# flat timing of the top can read a partition's hold a few ps worse than the partition alone.
set eco_slew_margin 5
set eco_late_margin 20
set eco_hold_margin 6
set eco_change_share 3
set eco_rounds 6
set eco_design_repair 1

source [file dirname [info script]]/repair.tcl
