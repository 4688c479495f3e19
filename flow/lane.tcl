# Head lane settings, drawn as lane0 (pins at the south-east corner)

set design lstm_lane
set partitions {}

# Floorplan
# The core is sized from the synthesized cell area at 52%, in the aspect of the planned 103 x 107 um.
set utilization 0.52
set aspect [expr {107.0 / 103.0}]
set macro_halo 0.54
set pin_room 1.62
# The top stacks two lanes in the gate column's height, so the lane keeps its 108 um and the width
# takes up the area. The strip under the SRAMs is then 24 um high.
set height_rule 108.0
# A few rows must pass between the scale SRAM and the weight SRAMs, since the strip's rails are all that
# joins the straps over the west and east halves.
set least_height {84.0 + 21.6 + 2 * $macro_halo + 1.08}

# The f and z SRAMs stand four sites apart, because their M4 obstructions 0.02 um apart broke the
# spacing rule once the width was snapped to sites.
set pair_gap 0.216

# Weight SRAMs stand along the north edge in pairs facing the two tree columns, with f and z back to back.
# Over them no layer runs east and west (M4 is blocked, M5 runs north), so the south strip is the
# lane's only passage between its halves. The scale SRAM therefore sits at the strip's west end under
# i, facing east, and leaves the strip's middle to the crossing. The row lane above it keeps the west
# column's straps on the strip's rails.
set macros {
  {u_weight_i fakeram_256x128 MY {0} {$core_height - 84.0}}
  {u_weight_f fakeram_256x128 R0 {16.72 + ($core_width - 4 * 16.72) / 2} {$core_height - 84.0}}
  {u_weight_z fakeram_256x128 MY {2 * 16.72 + ($core_width - 4 * 16.72) / 2 + $pair_gap} {$core_height - 84.0}}
  {u_weight_o fakeram_256x128 R0 {$core_width - 16.72} {$core_height - 84.0}}
  {u_scale fakeram7_128x64 MY {0} {0}}
}

# Placement regions
# Each tree column holds its tree, its FP32 stage and the write and read copies of its SRAM pair, so
# that only the selected hidden bytes, the configuration words and the FP32 results cross the strip
# under f and z. The placer keeps other logic out of a region, so the boxes end at the SRAMs' south
# edge and leave the whole strip to the hidden buffer and the rest.
set placement_regions {
  {tree_west {{^g_tree\\?\[0} {^write_data_west_q} {^return_west_q} {^u_west_data_gate}}
    {16.72} {$core_height - 84.0} {16.72 + ($core_width - 4 * 16.72) / 2} {$core_height}}
  {tree_east {{^g_tree\\?\[1} {^write_data_east_q} {^return_east_q} {^u_east_data_gate}}
    {3 * 16.72 + ($core_width - 4 * 16.72) / 2 + $pair_gap} {$core_height - 84.0} {$core_width - 16.72} {$core_height}}
}

# The regions hold through global placement only, and the trees' and repair's buffers then stand
# where they are needed.
set release_regions 1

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

# Scan enable tree
# The upper buffers serve one half of the lane each, split at the f and z SRAMs, since a buffer
# whose loads lay in both tree columns stood in the strip between them and drove both halves.
# The leaves are BUFx6f: a BUFx4 with 16 loads missed the tree's aim, and 281 of 323 leaves were
# then split in two.
set scan_enable_levels {{BUFx6f_ASAP7_75t_R 10} {BUFx8_ASAP7_75t_R 30} {BUFx16f_ASAP7_75t_R 53.5}
  {BUFx24_ASAP7_75t_R 1000}}

# The root stands by the port, and the nets between the tree's buffers run on M4-M5. The root
# stood among its loads 38 um from the port, and that wire and its repeaters, routed on M2-M3, read
# 105 ps (release layout) to 177 ps at the next buffer's input once extracted, against the 120 ps
# limit, while the placement estimate read 68 ps.
set scan_enable_trunk_layers M4-M5

# A tree net whose loads spread wider than this gets a BUFx12f, since the strip's detours can
# double its length once routed.
set scan_enable_strong_reach 40

# SRAM clocks
# The SRAMs' clock pins are at the lane's north edge, about 85 um up the columns from the tree's
# early nets in the strip. A tap buffer halfway along read 52 to 67 ps by the estimate and 105 to
# 218 ps on the global routes, so the buffer and the gate share the straight run up the column.
set sram_tap_corner 1

# That run keeps its delay at FF while the cells speed up, so an RVT branch that led its launching
# registers by 36 to 54 ps at SS led by only 17 to 24 ps at FF, and no tap of the lane's shallow
# tree gave 20 ps. The tap buffer, clock gate and pin buffer of each SRAM are therefore LVT, and
# each SRAM is hung 25 ps ahead, 5 ps over the plan, since the estimate and extraction differ by a
# few ps.
set sram_clock_gate ICGx5_ASAP7_75t_L
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_tap_buffer BUFx12f_ASAP7_75t_L
set sram_lead 25

# Clock insertion budget
# Clock pin to the mean of the flops at the tree stage, ps at SS and FF, with the tolerance
# either way (268.6 and 142.8 ps on the recovered lane, 267.1 and 141.4 ps on release 1.0's). The
# top's tree is balanced against it.
set clock_insertion_budget {slow 270 fast 145}
set clock_insertion_tolerance {slow 10 fast 6}

# Hold repair after the tree
# Hold padding keeps 60 ps of setup in hand. The reset fan-out from core_rst_n also carries the
# ports' hold padding, and it reads about 36 ps worse on global routes than on the placement
# estimate, so padding it down to 18 ps there stopped the route at -44 ps.
set hold_setup_margin 60

# Placement
set place_density 0.62
set collapse_inverter_pairs 1
set routing_layers M2-M5

# Setup repair after the tree and on the global routes
# Only failing paths are repaired. With every path open to it, the repair after the tree resized
# 7,370 cells and added 944 buffers net, and took setup from +39.9 to +21.4 ps.
set setup_repair_failing_only 1

# Routing
# On the extracted wires, setup is repaired until the lane keeps 45 ps at SS, as its release layout
# did, because the ECO's hold cells are paid from that slack. A change in the tree moves the lane's
# routed setup by 20 to 30 ps either way, mostly on the reset's fan-out from core_rst_n.
set route_setup_target 45

# Output port drivers
# Hold repair on an output port puts its BUFx2 between the port buffer and the pin (29 ports of
# the lane with failing-path repair), and that cell then drives the top's wire, 48 um to a slew
# buffer on one cfg_read_data bit, which read 112 ps at the pin. Such a cell takes the port buffer's
# strength.
set strong_port_drivers 1
