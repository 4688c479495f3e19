# Gate partition settings

set design lstm_gate
set partitions {}

# Floorplan
# The core is sized from the synthesized cell area at 52%, in the aspect of the planned 52 x 222 um.
# The middle band must keep about 30 um of each long edge for the pins.
set utilization 0.52
set aspect [expr {222.0 / 52.0}]
set macro_halo 0.54
set pin_room 1.62
set least_height {2 * 84.0 + 21.6 + 2 * $macro_halo + 30.0}

# State SRAMs at the north end and projection SRAMs at the south end, each pair facing the logic between
# them. The normalization buffers sit on the projection stacks, because group normalization reads a whole
# step after the loop and stays out of the middle band that the loop needs.
set macros {
  {u_state0 fakeram_256x128 MY {0} {$core_height - 84.0}}
  {u_state1 fakeram_256x128 R0 {$core_width - 16.72} {$core_height - 84.0}}
  {u_proj0 fakeram_256x64 MY {0} {42.0}}
  {u_proj1 fakeram_256x64 MY {0} {0}}
  {u_proj2 fakeram_256x64 R0 {$core_width - 16.72} {42.0}}
  {u_proj3 fakeram_256x64 R0 {$core_width - 16.72} {0}}
  {u_norm0 fakeram7_128x64 MY {0} {84.0}}
  {u_norm1 fakeram7_128x64 R0 {$core_width - 16.72} {84.0}}
}

# Pins
# Lanes 0 and 1 and the ingress side face the west edge, lanes 2 and 3 and egress the east edge.
set pin_groups {
  {left {84.0 + 21.6 + $macro_halo + 0.5} {$core_height - 84.0 - $macro_halo - 0.5}
    {pre0_* hid0_* pre1_* hid1_* proj_* step_* cfg_valid cfg_write cfg_mem* cfg_address* cfg_write_data*
     cfg_norm_eps* core_clk core_rst_n}}
  {right {84.0 + 21.6 + $macro_halo + 0.5} {$core_height - 84.0 - $macro_halo - 0.5}
    {pre2_* hid2_* pre3_* hid3_* norm_* status_* cfg_read_* scan_*}}
}

# Power grid
set strap_pitch 5.4

# Scan chains by clock: first and last chain number
set scan_domains {{core_clk 0 7}}
set sync_first_stage *first_stage*

# Placement
set place_density 0.62
set routing_layers M2-M5
