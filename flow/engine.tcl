# Engine top settings

set design lstm_engine
set partitions {lane gate}

# Floorplan
# The gate column spans the die from north to south. Each side of it holds two lanes, one above the
# other, with a middle channel between them and strips along the north and south edges, and a side
# channel towards the gate. The strips take the height that the gate leaves, and the side channels
# take the width that makes the die 1.25:1.
set die_aspect 1.25
set middle_channel 11.88
set macro_halo 0.54

# Lanes are mirrored so that all four pin corners meet at the centre, beside the gate's middle band.
# Positions are of the lower-left corner after the turn.
set macros {
  {u_lane0 lstm_lane R0 {0} {$die_height - $edge_strip - $lane_height}}
  {u_lane1 lstm_lane MX {0} {$edge_strip}}
  {u_lane2 lstm_lane MY {$die_width - $lane_width} {$die_height - $edge_strip - $lane_height}}
  {u_lane3 lstm_lane R180 {$die_width - $lane_width} {$edge_strip}}
  {u_gate lstm_gate R0 {$lane_width + $side_channel} {0}}
}

# Placement of the top's own logic
# The bus stages keep to their edge strips. Ingress's input stage stands at the west port, and its
# configuration, projection and packet count registers, which serve all five partitions, at the
# east end of the west channel, beside the lanes' configuration pins and the gate. Egress captures
# the five read words at the west end of the east channel, where the gate's and the east lanes'
# read pins meet, so that one 128-bit word instead of five travels on to the word buffer and the
# output stage at the east port. A region also takes the logic that feeds only its registers. The
# decoder's and the packetizer's control, the sequencer and the loop stages are left free.
set logic_regions {
  {u_net_stage1 {0} {$die_height - $edge_strip} {$die_width} {$die_height}}
  {u_net_stage2 {0} {0} {$die_width} {$edge_strip}}
  {u_ingress.u_skid {0} {$edge_strip + $lane_height} {0.35 * $lane_width} {$die_height - $edge_strip - $lane_height}}
  {u_ingress.u_[cp]* {0.6 * $lane_width} {$edge_strip + $lane_height} {$lane_width}
    {$die_height - $edge_strip - $lane_height}}
  {u_egress.u_capture {$die_width - $lane_width} {$edge_strip + $lane_height} {$die_width - 0.7 * $lane_width}
    {$die_height - $edge_strip - $lane_height}}
  {u_egress.[gu]_[abd-z]* {$die_width - 0.7 * $lane_width} {$edge_strip + $lane_height} {$die_width}
    {$die_height - $edge_strip - $lane_height}}
}

# Sides of the gate column
# The top has no sites over the gate, so each unit keeps to one side, and the nets between the sides
# cross on bridges. A bridge's driver stands in its side channel and its receiver in the other, in
# one of two bands that lie bridge_band_offset um north and south of the middle channels, clear of
# the lane-to-gate pins (89.4 to 146.1 um). The wire between them, about 76 um on M6 over the gate,
# is held and never buffered, and the wires to and from the bands run on M7 over the lanes, whose
# columns keep 1,255 of their 1,667 tracks free. The bus stages run over both sides bit by bit,
# and their cells take the side where the first placement puts them.
set unit_sides {
  {west {u_core_reset_sync u_net_reset_sync u_ingress u_registers u_sequencer u_forward0 u_return0 u_forward1
    u_return1}}
  {east {u_egress u_forward2 u_return2 u_forward3 u_return3}}
}
if {[info exists flow_dir]} {
  source $flow_dir/engine_bridges.tcl
}
set bridge_band_offset 26.0
set bridge_band_height 30.0
set bridge_driver_buffer BUFx8_ASAP7_75t_R
set bridge_receiver_buffer BUFx4_ASAP7_75t_R
set bridge_layers M6-M7

# Utilization ceilings of the channels, judged on the legal placement in windows of channel_window
# um along each channel, cells by their centre
set channel_window 12.0
set channel_ceilings {middle 0.70 side 0.80 strip 0.80}

# Network bus
# Each bit runs straight from its stage 1 register to its stage 2 register on M7 over a lane, with a
# driver in stage 1's strip and a repeater in the middle channel, so no bit crosses the gate.
# The repeater is a BUFx6f: a BUFx4 took a half run over the east lanes, jogged between M7 tracks
# to 132 um, to 122 ps at the slow corner, with no free site beside it to grow into.
set bus_repeater_rows 2
set bus_driver_buffer BUFx4_ASAP7_75t_R
set bus_repeater_buffer BUFx6f_ASAP7_75t_R

# Pins
# The partitions fill the edges up to M5, so the top's pins are on M6 (east and west) and M7 (north
# and south), above them. The net_clk chains start and end at the strip of their bus stage, chain 6
# in the south and chain 7 in the north, so their ports sit at the ends of the west edge.
set pin_layers {M6 M7}
set pin_groups {
  {top {$core_width / 2 - 8.0} {$core_width / 2 + 8.0} {core_clk net_clk core_rst_n net_rst_n}}
  {top {$core_width / 2 + 8.0} {$core_width / 2 + 14.0} {net_in_valid}}
  {bottom {$core_width / 2 + 8.0} {$core_width / 2 + 14.0} {net_out_valid}}
  {left {$core_height / 2 - 24.0} {$core_height / 2 + 24.0} {ingress_*}}
  {left {4.0} {12.0} {scan_in[6] scan_out[6]}}
  {left {$core_height - 12.0} {$core_height - 4.0} {scan_in[7] scan_out[7]}}
  {left {$core_height / 2 + 30.0} {$core_height / 2 + 90.0} {scan_*}}
  {right {$core_height / 2 - 24.0} {$core_height / 2 + 24.0} {egress_*}}
}

# The bus pins stand over the lanes in bit order, bits 0 to 255 in the west and the rest in the east.
# The valid pins are at the centre, beside the clock gate of their stage's 512 registers, which is
# placed at the registers' centre, because its enable must arrive ahead of the gated tree.
set west_bits {}
set east_bits {}
for {set bit 0} {$bit < 512} {incr bit} {
  if {$bit < 256} {
    lappend west_bits net_in_data\[$bit\]
  } else {
    lappend east_bits net_in_data\[$bit\]
  }
}
lappend pin_groups [list top 2.0 {$lane_width - 2.0} $west_bits] \
  [list top {$core_width - $lane_width + 2.0} {$core_width - 2.0} $east_bits] \
  [list bottom 2.0 {$lane_width - 2.0} [string map {net_in net_out} $west_bits]] \
  [list bottom {$core_width - $lane_width + 2.0} {$core_width - 2.0} [string map {net_in net_out} $east_bits]]

# Power grid
# Each mesh period holds a VSS and a VDD strap, 0.288 um wide and 0.096 um apart, the VSS strap
# centred on the offset. The M6 pairs lie on the lanes' north and south edges and centre lines, where
# sign-off feeds each lane's current into its pin straps, and the die's north and south edges get a
# pair each for the ends of the gate's straps. M7 runs at the mesh pitch over the lanes and at half
# of it over the gate column, and leaves both side channels free, because their vertical tracks are
# the scarcest of the die. The floorplan section of the specification derives these.
set rail_strap_pitch 5.4
set mesh_pitch 10.8
set mesh_offset 1.0
set mesh_row_offset 3.45
set mesh_strap 0.288
set mesh_width 0.672

# Scan chains by clock: first and last chain number
set scan_domains {{core_clk 0 5} {net_clk 6 7}}
set chain_ends west
set sync_first_stage *first_stage*

# Placement
set place_density 0.62
set routing_layers M2-M7

# Reset pins, bounded by set_max_delay alone ahead of their synchronizers
set asynchronous_inputs {core_rst_n net_rst_n}

# Clock trees
# The trees cross the partitions, which fill M1 to M5 over most of the die, so they are routed and
# priced on M6 and M7 alone, and come down to the registers in the channels. Each partition's own
# tree gives the offset that its pin must be clocked ahead of the top's registers.
set clock_ports {core_clk net_clk}
set clock_layers M6-M7
set clock_wire_layers {M6 M7}
# Latency budget of the top's registers, mean arrival at SS and FF in ps and its tolerance. The
# partitions' own budgets (their clock_insertion_budget) and the offset limit below place their
# clock pins from it: the gate's about 165 ps and the lanes' about 200 ps from core_clk at SS.
set top_clock_budget {slow 465 fast 250}
set top_clock_tolerance {slow 20 fast 12}
set partition_offset_aim 15
set partition_offset_limit 40
set bank_early_aim 30
set partition_delay_buffer BUFx4_ASAP7_75t_R
set clock_gate_cell ICGx4_ASAP7_75t_R

# Leaf clusters are smaller than a partition's, since the channels pack the registers of a bank
# tightly along one row and twenty of them left a leaf net at 91 ps.
set clock_cluster_size 14
set clock_cluster_diameter 15

# Skew among the top's own registers, aimed at once the tree is built. A partition's flops and every
# top register must then be within partition_offset_limit of the top's mean.
set clock_register_skew 30

# A clock buffer whose loads all lie in one region joins it. A trunk buffer of a port's tree does
# so only if that moves it less than this.
set clock_join_reach 30

# Scan enable tree
# Its loads spread over the whole die, so the tree gets a level more than a partition's, and the
# nets above the leaves' drivers are held to M6 and M7, where a 100 um branch stays sharp. The
# leaves are BUFx6f, because each partition's scan_en pin alone is 11 fF. The root's branches still
# span the die, and the router detours on M6 and M7 (a 50 um branch was routed 96 um long), so the
# tree aims at 55 ps by the estimate to stay under 90 ps once extracted.
set scan_enable_levels {{BUFx6f_ASAP7_75t_R 10} {BUFx8_ASAP7_75t_R 30} {BUFx12f_ASAP7_75t_R 60}
  {BUFx16f_ASAP7_75t_R 120} {BUFx16f_ASAP7_75t_R 1000}}
set scan_enable_upper_layers M6-M7
set scan_enable_slew 55
set scan_enable_check 80
set scan_path_layers M6-M7
set scan_enable_port_buffer BUFx16f_ASAP7_75t_R

# Estimates from the clock tree on
# They foretell extraction from its rules. By the platform's averaged wire values, a bus net on
# its global route read 147 ps against 132 ps once extracted, and repair chased the difference.
set estimate_by_rules 1

# Repair
# Limits are met on the placement with this share of the slew limit in hand.
set repair_slew_margin 25

# Routing
# Hold is repaired on the global routes with 12 ps of margin. Release 1.0 used 25 ps there, five
# times the hold uncertainty, and that repair alone added 2,412 of its 4,518 hold buffers. With
# 16 ps the routed top kept all of it (+16.2 ps at FF on the global routes, +16.0 ps routed), and
# its hold cells came to 10.19% of its cell area, over the 10% limit.
set route_hold_margin 12
# Signal nets over this edge on the global routes get a stronger driver. A 120 ps limit met on the
# placement let repeaters of setup repair drive 90 um at 155 ps once extracted.
set signal_slew_aim 85
# Nets shorter than this, and the repeaters' own nets, are not cut by the slew repair on the routes.
set split_min_reach 20
set strong_repeater BUFx12f_ASAP7_75t_R
set bus_layers M6-M7
set route_adjustments {M2-M5 0.25}
