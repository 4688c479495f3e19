# Clock tree, SRAM clocks, scan enable, and timing repair on the built tree

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/route_common.tcl
read_physical
load_stage_by_corner 7_detail
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires
# The tree is routed on M4 and M5, whose resistance is about 20 ohm/um against the platform's
# all-layer clock figure of 51, so the tree is built and timed with theirs.
set_wire_rc -clock -layers $clock_wire_layers
estimate_parasitics -placement

# Port buffers
# Sign-off wants a buffer between every switching port and the logic. The clock and scan_en are
# left out here, since their trees end in a buffer at the port.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# SRAM clock gates off the tree
# The tree builder would balance each SRAM's gate like any register. Its clock pin is taken off
# and hung on the built tree further up, so the SRAM is clocked ahead of its launching registers.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "SRAM [$inst getName] is clocked by [$gate getName], not by a clock gate"
  }
  dict set sram_gates [$inst getName] $gate
  [$gate findITerm CLK] disconnect
}
puts "clock tree: [dict size $sram_gates] SRAM clock gates held off"

# SRAM clock buffers
# The wrappers' ICGx5 reaches a 25 fF SRAM clock pin in 85 to 105 ps at SS, which is over the limit,
# so a strong buffer drives the pin and the gate drives the buffer alone. Gate and buffer stand in
# the free rows beside the pin, since the placer may have left the gate by its enable logic. A level
# may name another cell for the gate (sram_clock_gate), otherwise the wrapper's cell stays.
dict for {sram gate} $sram_gates {
  set macro [$block findInst $sram]
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set step [expr {round($sram_clock_offset * $dbu)}]
  if {[$macro getOrient] in {MY R180}} {
    set x [expr {$pin_x + $step}]
  } else {
    set x [expr {$pin_x - $step}]
  }
  $gate setLocation $x $pin_y
  if {[info exists sram_clock_gate]} {
    replace_cell [get_cells [$gate getName]] [get_lib_cells */$sram_clock_gate]
  }
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $sram/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clock -net_name sram_clock
}
detailed_placement

# Scan enable tree
# Built once the SRAM gates stand at their pins, which can be 100 um from where the placer left them.
# A level may stand the root by the port and hold every net that feeds a buffer of the tree to
# scan_enable_trunk_layers.
build_scan_enable_tree $scan_enable_levels $scan_enable_fanout $scan_enable_slew
if {[info exists scan_enable_trunk_layers]} {
  set port [$block findBTerm scan_en]
  lassign [$port getFirstPinLocation] found port_x port_y
  [[lindex [[$port getNet] getITerms] 0] getInst] setLocation $port_x $port_y
  detailed_placement
  lassign [scan_enable_sinks] port_net sinks cells
  foreach inst $cells {
    hold_net_layers $scan_enable_trunk_layers [get_nets [[[$inst findITerm A] getNet] getName]]
  }
}
check_scan_enable_slew $scan_enable_check

# Tree
set_max_transition -clock_path $clock_slew_aim [get_clocks core_clk]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[tree_limits $clock_slew_aim $clock_skew_limit]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks hung on the tree
# Each gate is tried on the nearest tree nets that arrive early enough, and kept on the one that
# leaves the macro at least sram_lead ahead of the earliest register that launches into it at both
# corners, with the least lead at the slow corner, while the net's transition stays within
# sram_tap_slew. The lead shrinks at the fast corner with every other delay, so it binds there.
# Where no net meets it, the gate takes the net with the most lead at the fast corner, and the
# report marks the SRAM short.
proc rise_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc launch_arrival {sram corner} {
  set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -glob [lmap pin $inputs {get_full_name $pin}] */clk]
  set earliest ""
  foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
    if {![get_property $start is_register_clock]} {
      continue
    }
    set arrival [rise_arrival $start $corner]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}

proc sram_leads {sram} {
  set leads {}
  foreach corner {slow fast} {
    set launch [launch_arrival $sram $corner]
    set arrival [rise_arrival [get_pins $sram/clk] $corner]
    dict set leads $corner [list $launch $arrival [expr {$launch - $arrival}]]
  }
  return $leads
}

set taps {}
foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  lappend taps [list $net [rise_arrival $pin slow] [[$driver getInst] getLocation]]
}

# A tap buffer stands halfway between the tap's driver and the gate. A level whose SRAM pins lie
# along a column can set sram_tap_corner. The buffer then stands below or above the gate at the
# tap's height, and the gate moves halfway up to the pin, so that the buffer and the gate each drive
# half of the straight run along the column. Both wires are held to the clock layers, since the
# global router otherwise laid them on M2 and M3.
proc tap_buffer_place {tap_x tap_y gate_x gate_y} {
  if {$::sram_tap_corner} {
    return [list $gate_x $tap_y]
  }
  return [list [expr {($tap_x + $gate_x) / 2}] [expr {($tap_y + $gate_y) / 2}]]
}

# One pass over the candidate nets for a gate's clock pin, or for the input of a tap buffer that
# drives it. Returns {net slow_lead fast_lead short}, or nothing where no net passes.
proc try_taps {sram pin candidates buffer slew_limit {gate_location {}}} {
  set best {}
  set fallback {}
  set tried 0
  foreach net $candidates {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
    if {$buffer ne ""} {
      lassign [[[$net getFirstOutput] getInst] getLocation] tap_x tap_y
      lassign $gate_location gate_x gate_y
      $buffer setLocation {*}[tap_buffer_place $tap_x $tap_y $gate_x $gate_y]
    }
    estimate_parasitics -placement
    set leads [sram_leads $sram]
    set slow_lead [lindex [dict get $leads slow] 2]
    set fast_lead [lindex [dict get $leads fast] 2]
    set slew [lindex [net_worst_slew $net] 0]
    if {$buffer ne ""} {
      set slew [expr {max($slew, [lindex [net_worst_slew [[$buffer findITerm Y] getNet]] 0])}]
    }
    incr tried
    puts [format "  %s on %s: lead %.1f ps (slow), %.1f ps (fast), transition %.1f ps" $sram [$net getName] \
      $slow_lead $fast_lead $slew]
    if {$slew > $slew_limit || $slow_lead < $::sram_lead} {
      continue
    }
    if {$fast_lead >= $::sram_lead && ($best eq "" || $slow_lead < [lindex $best 1])} {
      set best [list $net $slow_lead $fast_lead 0]
    }
    if {$fallback eq "" || $fast_lead > [lindex $fallback 2]} {
      set fallback [list $net $slow_lead $fast_lead 1]
    }
    if {$tried >= $::tap_trials && $best ne ""} {
      break
    }
  }
  return [expr {$best ne "" ? $best : $fallback}]
}

set sram_report [open $build_dir/sram_clocks.rpt w]
puts $sram_report "# sram tap slow_lead_ps fast_lead_ps"
dict for {sram gate} $sram_gates {
  set launch [launch_arrival $sram slow]
  lassign [$gate getLocation] gate_x gate_y
  set near {}
  foreach tap $taps {
    lassign $tap net arrival location
    lassign $location x y
    if {$arrival < $launch - $sram_lead - $tap_window} {
      lappend near [list $net [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
    }
  }
  set candidates [lmap entry [lsort -integer -index 1 $near] {lindex $entry 0}]
  set clock_pin [$gate findITerm CLK]
  set best [try_taps $sram $clock_pin $candidates "" $sram_tap_slew]
  set via ""

  # A far gate gets a buffer of its own halfway to the tap, which splits the long wire between the
  # tree net and the buffer
  if {$best eq "" || [lindex $best 3]} {
    $clock_pin connect [lindex $candidates 0]
    set tap_buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $sram_tap_buffer \
      -load_pins [get_pins [$gate getName]/CLK] -buffer_name sram_tap -net_name sram_tap]]]
    set buffered [try_taps $sram [$tap_buffer findITerm A] $candidates $tap_buffer $sram_buffered_slew \
      [list $gate_x $gate_y]]
    if {$buffered ne "" && ($best eq "" || ![lindex $buffered 3] || [lindex $buffered 2] > [lindex $best 2])} {
      set best $buffered
      set clock_pin [$tap_buffer findITerm A]
      set via " through [$tap_buffer getName]"
    } else {
      set stub [[$gate findITerm CLK] getNet]
      odb::dbInst_destroy $tap_buffer
      odb::dbNet_destroy $stub
    }
  }
  if {$best eq ""} {
    close $sram_report
    error "SRAM $sram: no tree net leaves it $sram_lead ps ahead of its launching registers"
  }
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect [lindex $best 0]
  if {$via ne ""} {
    lassign [[[[lindex $best 0] getFirstOutput] getInst] getLocation] tap_x tap_y
    $tap_buffer setLocation {*}[tap_buffer_place $tap_x $tap_y $gate_x $gate_y]
    hold_net_layers $clock_layers [get_nets [[[$tap_buffer findITerm Y] getNet] getName]]
    if {$sram_tap_corner} {
      $gate setLocation $gate_x [expr {($tap_y + $gate_y) / 2}]
      hold_net_layers $clock_layers [get_nets [[[$gate findITerm GCLK] getNet] getName]]
      estimate_parasitics -placement
      set leads [sram_leads $sram]
      set slow_lead [lindex [dict get $leads slow] 2]
      set fast_lead [lindex [dict get $leads fast] 2]
      set best [list [lindex $best 0] $slow_lead $fast_lead [expr {$fast_lead < $sram_lead}]]
    }
  }
  set short [expr {[lindex $best 3] ? "short at the fast corner" : ""}]
  puts $sram_report [format "%s %s%s %.1f %.1f %s" $sram [[lindex $best 0] getName] $via {*}[lrange $best 1 2] $short]
  puts [format "SRAM %s: on %s%s, clocked %.1f ps (slow) and %.1f ps (fast) ahead of its launching registers %s" \
    $sram [[lindex $best 0] getName] $via {*}[lrange $best 1 2] $short]
}
close $sram_report
estimate_parasitics -placement

# Constraints on the built tree
# Port delays now count from the mean clock arrival at the registers, at each corner.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
check_clock_slew $clock_slew_limit $build_dir/clock_slew.rpt

# Insertion delay, for the top's tree
# A level with a clock_insertion_budget stops here if its tree misses it, since the top's tree is
# balanced against the budget and a partition rebuilt for another reason must not move it.
set insertion [open $build_dir/insertion.txt w]
puts $insertion "# corner mean_ps"
set missed {}
foreach corner {slow fast} {
  set mean [mean_clock_arrival core_clk $corner]
  puts $insertion [format "%s %.1f" $corner $mean]
  puts [format "insertion delay at the %s corner: %.1f ps" $corner $mean]
  if {[info exists clock_insertion_budget]} {
    set target [dict get $clock_insertion_budget $corner]
    set tolerance [dict get $clock_insertion_tolerance $corner]
    if {abs($mean - $target) > $tolerance} {
      lappend missed [format "%.1f ps at the %s corner against %.0f +/- %.0f ps" $mean $corner $target $tolerance]
    }
  }
}
close $insertion
if {[llength $missed] > 0} {
  error "insertion delay off its budget: [join $missed {, }]"
}

# Setup, then hold at both corners
# A level that sets setup_repair_failing_only has setup repaired on failing paths alone. Sizing the
# whole lane for area here, with no path failing, resized 7,370 cells, added 944 buffers net and
# took it from +39.9 to +21.4 ps once the placer's inverter pairs were gone.
set hold_start [instance_names]
if {[info exists setup_repair_failing_only] && $setup_repair_failing_only} {
  repair_failing_setup
} else {
  repair_timing -setup -skip_pin_swap
}

# Power recovery
# A level that sets power_recovery_margin gives the setup slack above that margin back as power,
# by smaller cells and slower thresholds, ahead of hold repair. The step changes nothing unless
# every path keeps the margin. Pins are not swapped, so the logic and its reset gates keep their
# form for the equivalence proof, and the clock network's buffers and gates are held meanwhile.
# The footprint option was given while the north state SRAM's clock was being cured and is kept,
# since the layouts were built with it, although 848 cells still went to a smaller size.
if {[info exists power_recovery_margin]} {
  set held {}
  foreach net [clock_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        dict set held [$inst getName] $inst
      }
    }
  }
  repair_timing -recover_power 100 -setup_margin $power_recovery_margin -skip_pin_swap -match_cell_footprint
  foreach inst [dict values $held] {
    $inst setDoNotTouch 0
  }
}

# Buffers named hold* come from setup repair and from the recovery, whose moves can leave a hold
# buffer of their own, so they are recorded once both have run.
record_hold_cells 8_cts $hold_start hold*

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set hold_options [list -hold_margin $hold_margin]
if {[info exists hold_setup_margin]} {
  lappend hold_options -setup_margin $hold_setup_margin
}
repair_timing -hold {*}$hold_options

# Hold in shift
# Sign-off times the chains again in shift, with scan_en at 1 and every clock gate open, so hold is
# repaired once more in that mode before the stage goes back to func.
set ::SIGNOFF_MODE shift
read_constraints
estimate_parasitics -placement
repair_timing -hold {*}$hold_options
record_hold_cells 8_cts $before
set ::SIGNOFF_MODE func
read_constraints
detailed_placement
check_placement -verbose

# Hold cells
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set handle [open $build_dir/hold_cells.txt w]
puts $handle [format "hold_cells %d\nhold_area_um2 %.1f\ncell_area_um2 %.1f\nhold_share_pct %.2f" \
  $hold_count $hold_area $cell_area $hold_share]
close $handle
puts [format "hold repair: %d cells, %.1f um2, %.2f%% of cell area" $hold_count $hold_area $hold_share]
if {$hold_share >= $hold_area_limit} {
  error "hold cells take [format %.2f $hold_share]% of the cell area"
}

# Checks and reports
split_scan_enable_nets $scan_enable_slew
check_scan_enable_tree $scan_enable_fanout $build_dir/scan_enable.rpt
check_macros
check_supplies
estimate_parasitics -placement
check_clock_slew $clock_slew_limit $build_dir/clock_slew.rpt
set report $build_dir/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $report
corner_slacks
report_tns
report_clock_skew
report_design_area
report_cts -out_file $build_dir/cts.rpt

save_stage 8_cts
