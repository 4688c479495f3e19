# Gate partition settings

set design lstm_gate
set partitions {}

# Floorplan
# The gate column spans the die from north to south, with a lane and a side channel on each side,
# and the die is 1.25:1. So at 52% the gate's height H solves 1.25 H = 2 (lane + channel) + area / H,
# which gives the core area's share of width and height together.
set utilization 0.52
set macro_halo 0.54
set pin_room 1.62
set lane_width 104.112
set side_channel 8.0
set die_aspect 1.25
set height_rule {
  (2 * ($lane_width + $side_channel)
   + sqrt(pow(2 * ($lane_width + $side_channel), 2) + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)
}

# State SRAMs at the north end and projection SRAMs at the south end, each pair facing the logic between
# them. The normalization buffers sit on the projection stacks at the edge of the middle band, where the
# update pipeline writes them and the normalization unit reads them on its way to the east pins.
# Stacked SRAMs stand sram_gap apart, because the router cannot enter a top pin that sits right at
# the next macro's obstruction (M4 spacing at every joint when they abut).
set sram_gap 0.48
set macros {
  {u_state0 fakeram_256x128 MY {0} {$core_height - 84.0}}
  {u_state1 fakeram_256x128 R0 {$core_width - 16.72} {$core_height - 84.0}}
  {u_proj0 fakeram_256x64 MY {0} {42.0 + $sram_gap}}
  {u_proj1 fakeram_256x64 MY {0} {0}}
  {u_proj2 fakeram_256x64 R0 {$core_width - 16.72} {42.0 + $sram_gap}}
  {u_proj3 fakeram_256x64 R0 {$core_width - 16.72} {0}}
  {u_norm0 fakeram7_128x64 MY {0} {84.0 + 2 * $sram_gap}}
  {u_norm1 fakeram7_128x64 R0 {$core_width - 16.72} {84.0 + 2 * $sram_gap}}
}

# Pins
# Only the middle band has free edges. Lanes 0 and 2 sit north of the die's centre line and lanes 1
# and 3 south of it, so each lane's loop ports take the half of the band that faces it. The scan
# ports face west, where the top's scan pins are.
set pin_groups {
  {left {($core_height + 21.6) / 2} {$core_height - 84.0 - $macro_halo - 0.5}
    {pre0_* hid0_* step_* core_clk core_rst_n cfg_valid cfg_write cfg_mem* cfg_address* cfg_norm_eps*}}
  {left {105.6 + 2 * $sram_gap + $macro_halo + 0.5} {($core_height + 21.6) / 2} {pre1_* hid1_* proj_* cfg_write_data* scan_*}}
  {right {($core_height + 21.6) / 2} {$core_height - 84.0 - $macro_halo - 0.5} {pre2_* hid2_* norm_* status_*}}
  {right {105.6 + 2 * $sram_gap + $macro_halo + 0.5} {($core_height + 21.6) / 2} {pre3_* hid3_* cfg_read_*}}
}

# Power grid
# Each strap period holds a VDD and a VSS strap on M5, 0.12 um wide and 0.072 um apart, from its offset.
set strap_pitch 5.4
set strap_offset 0.3
set strap_span 0.312

# Scan chains by clock: first and last chain number
set scan_domains {{core_clk 0 7}}
set sync_first_stage *first_stage*

# Placement
set place_density 0.62
set collapse_inverter_pairs 1
set setup_repair_failing_only 1

# Clock insertion budget
# Clock pin to the mean of the flops at the tree stage, ps at SS and FF, with the tolerance
# either way (304.0 and 165.5 ps on the gate with power recovery, 303.9 and 161.8 ps on release 1.0's). The
# top's tree is balanced against it.
set clock_insertion_budget {slow 305 fast 165}
set clock_insertion_tolerance {slow 10 fast 6}

# SRAM clock taps
# A gate hangs straight on a tree net only if the placement reads it under 55 ps. The north state
# SRAM's gate hung 80 um from its tap at 60.9 ps on the placement, which read 83.0 to 86.6 ps on the
# global routes, against the tree's 85 ps.
set sram_tap_slew 55

# Power recovery after the tree
# Paths keep 20 ps of setup at SS on the placement, where the gate stands at about 31 ps after the
# tree. Its sign-off setup has run about 5 ps above that figure.
set power_recovery_margin 20
set routing_layers M2-M5
