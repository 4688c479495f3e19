# Gate partition lstm_gate, modes func and shift (SIGNOFF_MODE), revisions base and eco (DESIGN_REVISION)

if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
  error "gate.sdc: unknown mode $sdc_mode"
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
  error "gate.sdc: unknown revision $sdc_revision"
}
set hold_uncertainty [dict get {base 5 eco 10} $sdc_revision]
set max_transition [dict get {base 120 eco 90} $sdc_revision]

# core_clk
create_clock -name core_clk -period [expr {$in_shift ? 10000 : 1176}] [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical Liberty, so they get twice the margin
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

# Port budgets
#
# Every gate port is registered at both ends. Its inputs come from registers of the top (the
# sequencer, the decoder, the ingress projection writer and the pre-activation forward stage), and
# its outputs go straight to one (the hidden-vector return stage, the egress buffer, the decoder's
# read mux and the sequencer). The top's share of such a path is one register and its wire, at the
# slow corner:
#
#   top register, clock to output or setup       60 ps
#   top wire and repeaters, up to 150 um          200 ps
#   clock skew between the levels                 100 ps
#   5% derate on the above                         20 ps
#   total, rounded up                             400 ps
#
# So each input arrives 400 ps after the gate's mean clock, and each output must leave 400 ps
# before the next edge. That leaves the gate 1176 - 35 - 400 = 741 ps for its pin wire, buffers
# and the register at the port. The lanes are budgeted alike, so a lane output and the gate input
# it feeds through the forward stage each see one full top stage. In shift every port gets half
# the 10 ns period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set outside [expr {$in_shift ? 5000 : 400}]

# Step notice and reset
set step_inputs [get_ports {core_rst_n step_start step_stream step_first step_buffer}]
set_input_delay {*}$core_outside -max $outside $step_inputs
set_input_delay {*}$core_outside -min 0 $step_inputs

# Configuration access
set cfg_inputs [get_ports {cfg_valid cfg_write cfg_mem* cfg_address* cfg_write_data* cfg_norm_eps*}]
set_input_delay {*}$core_outside -max $outside $cfg_inputs
set_input_delay {*}$core_outside -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_read_valid cfg_read_data*}]
set_output_delay {*}$core_outside -max $outside $cfg_outputs
set_output_delay {*}$core_outside -min 0 $cfg_outputs

# Projection writes
set proj_inputs [get_ports {proj_valid proj_stream proj_buffer proj_address* proj_data*}]
set_input_delay {*}$core_outside -max $outside $proj_inputs
set_input_delay {*}$core_outside -min 0 $proj_inputs

# Pre-activations from the four lanes
set pre_inputs [get_ports {pre0_* pre1_* pre2_* pre3_*}]
set_input_delay {*}$core_outside -max $outside $pre_inputs
set_input_delay {*}$core_outside -min 0 $pre_inputs

# Hidden values to the four lanes
set hid_outputs [get_ports {hid0_* hid1_* hid2_* hid3_*}]
set_output_delay {*}$core_outside -max $outside $hid_outputs
set_output_delay {*}$core_outside -min 0 $hid_outputs

# Normalized output and projection release
set norm_inputs [get_ports norm_ready]
set_input_delay {*}$core_outside -max $outside $norm_inputs
set_input_delay {*}$core_outside -min 0 $norm_inputs
set norm_outputs [get_ports {norm_valid norm_data* norm_stream norm_last status_proj_release}]
set_output_delay {*}$core_outside -max $outside $norm_outputs
set_output_delay {*}$core_outside -min 0 $norm_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -max $outside $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_outside -max $outside $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
