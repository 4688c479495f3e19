# Head lane settings, drawn as lane0 (pins at the south-east corner)

set design lstm_lane
set partitions {}

# Floorplan
# The core is sized from the synthesized cell area at 52%, in the aspect of the planned 103 x 107 um.
set utilization 0.52
set aspect [expr {107.0 / 103.0}]
set macro_halo 0.54
set pin_room 1.62
# A few rows must pass between the scale SRAM and the weight SRAMs, since the strip's rails are all that
# joins the straps over the west and east halves.
set least_height {84.0 + 21.6 + 2 * $macro_halo + 1.08}

# Weight SRAMs stand along the north edge in pairs facing the two tree columns, with f and z back to back.
# Over them no layer runs east and west (M4 is blocked, M5 runs north), so the south strip is the
# lane's only passage between its halves. The scale SRAM therefore sits at the strip's west end under
# i, facing east, and leaves the strip's middle to the crossing. The row lane above it keeps the west
# column's straps on the strip's rails.
set macros {
  {u_weight_i fakeram_256x128 MY {0} {$core_height - 84.0}}
  {u_weight_f fakeram_256x128 R0 {16.72 + ($core_width - 4 * 16.72) / 2} {$core_height - 84.0}}
  {u_weight_z fakeram_256x128 MY {2 * 16.72 + ($core_width - 4 * 16.72) / 2} {$core_height - 84.0}}
  {u_weight_o fakeram_256x128 R0 {$core_width - 16.72} {$core_height - 84.0}}
  {u_scale fakeram7_128x64 MY {0} {0}}
}

# Pins
# The loop ports face the gate partition on the east edge, the rest face the centre channel.
set pin_groups {
  {right {1.0} {$core_height - 84.0 - $macro_halo - 1.0} {pre_* hid_*}}
  {bottom {$core_width - 40.0} {$core_width - 1.0} {core_clk core_rst_n step_* cfg_* scan_*}}
}

# Power grid
# Each strap period holds a VDD and a VSS strap on M5, 0.12 um wide and 0.072 um apart, from its offset.
set strap_pitch 5.4
set strap_offset 0.3
set strap_span 0.312

# Scan chains by clock: first and last chain number
set scan_domains {{core_clk 0 5}}
set sync_first_stage *first_stage*

# Placement
set place_density 0.62
set routing_layers M2-M5
