# Engine top level lstm_engine, modes func and shift (SIGNOFF_MODE), revisions base and eco (DESIGN_REVISION)

if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
  error "engine.sdc: unknown mode $sdc_mode"
}
set in_shift [expr {$sdc_mode eq "shift"}]

# Revision
# The eco revision takes the foundry's margin update from first silicon: hold uncertainty 10 ps at
# both corners and a transition limit of 90 ps. Setup uncertainty is the same in both.
if {[info exists ::DESIGN_REVISION]} {
  set sdc_revision $::DESIGN_REVISION
} elseif {[info exists ::env(DESIGN_REVISION)]} {
  set sdc_revision $::env(DESIGN_REVISION)
} else {
  set sdc_revision base
}
if {$sdc_revision ni {base eco}} {
  error "engine.sdc: unknown revision $sdc_revision"
}
set hold_uncertainty [dict get {base 5 eco 10} $sdc_revision]
set max_transition [dict get {base 120 eco 90} $sdc_revision]

# core_clk
create_clock -name core_clk -period [expr {$in_shift ? 10000 : 1176}] [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# net_clk
create_clock -name net_clk -period [expr {$in_shift ? 10000 : 1000}] [get_ports net_clk]
set_clock_uncertainty -setup 30 [get_clocks net_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks net_clk]

# The two clocks are asynchronous, but no register of one domain feeds a register of the other:
# the network bus stages run on net_clk alone and each scan chain stays in its own domain. So no
# exception is written between them, and a path that crept in would be timed and reported.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical Liberty, so they get twice the margin. They stand inside the
# partitions, so the derate takes effect where the partitions are read flat (the flat timing check
# and the chip's own timing with this file).
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Test mode
# scan_en selects shift in the scan flops and opens every clock gate, so it is fixed per mode
set_case_analysis $in_shift [get_ports scan_en]

# Environment
# A partition's timing views are written without the driver, which would count into every arc
if {![info exists ::env(NO_DRIVING_CELL)] && ![info exists ::NO_DRIVING_CELL]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_max_transition $max_transition [current_design]

# Resets
# core_rst_n and net_rst_n are asynchronous pins, each caught by a two-flop synchronizer of its own
# domain, so they have no input delay. The bound keeps the pin wire short, and hold is meaningless
# for a level that the synchronizer samples at any time.
set reset_inputs [get_ports {core_rst_n net_rst_n}]
set_max_delay -ignore_clock_latency 500 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Port budgets, in and out, from the specification
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set net_outside [at_mean_arrival net_clk]

# Ingress, west edge
set ingress_inputs [get_ports {ingress_data* ingress_valid ingress_last}]
set_input_delay {*}$core_outside -max [expr {$in_shift ? 5000 : 420}] $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set ingress_outputs [get_ports ingress_ready]
set_output_delay {*}$core_outside -max [expr {$in_shift ? 5000 : 440}] $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# Egress, east edge
set egress_inputs [get_ports egress_ready]
set_input_delay {*}$core_outside -max [expr {$in_shift ? 5000 : 450}] $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set egress_outputs [get_ports {egress_data* egress_valid egress_last}]
set_output_delay {*}$core_outside -max [expr {$in_shift ? 5000 : 470}] $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# Network bus in, north edge
set net_inputs [get_ports {net_in_data* net_in_valid}]
set_input_delay {*}$net_outside -max [expr {$in_shift ? 5000 : 450}] $net_inputs
set_input_delay {*}$net_outside -min 0 $net_inputs

# Network bus out, south edge
set net_outputs [get_ports {net_out_data* net_out_valid}]
set_output_delay {*}$net_outside -max [expr {$in_shift ? 5000 : 500}] $net_outputs
set_output_delay {*}$net_outside -min 0 $net_outputs

# Scan
# Chains 6 and 7 are the top's net_clk chains. The others, the partitions' included, run on
# core_clk, as does scan_en. In func mode the test ports take the ingress budget.
set core_scan_in {scan_en}
set core_scan_out {}
set net_scan_in {}
set net_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  if {$chain in {6 7}} {
    lappend net_scan_in scan_in[$chain]
    lappend net_scan_out scan_out[$chain]
  } else {
    lappend core_scan_in scan_in[$chain]
    lappend core_scan_out scan_out[$chain]
  }
}
set core_scan_inputs [get_ports $core_scan_in]
set core_scan_outputs [get_ports $core_scan_out]
set net_scan_inputs [get_ports $net_scan_in]
set net_scan_outputs [get_ports $net_scan_out]
set_input_delay {*}$core_outside -max [expr {$in_shift ? 5000 : 420}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {$in_shift ? 5000 : 440}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$net_outside -max [expr {$in_shift ? 5000 : 420}] $net_scan_inputs
set_input_delay {*}$net_outside -min 0 $net_scan_inputs
set_output_delay {*}$net_outside -max [expr {$in_shift ? 5000 : 440}] $net_scan_outputs
set_output_delay {*}$net_outside -min 0 $net_scan_outputs
