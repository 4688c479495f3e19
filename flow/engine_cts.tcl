# Engine clock trees over the partitions, scan enable, and timing repair on the built trees

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/route_common.tcl
read_physical
load_stage_by_corner 7_detail
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires
set_wire_rc -clock -layers $clock_wire_layers
estimate_like_extraction
estimate_parasitics -placement

# Port buffers
# A port's buffer joins the region of the cells on its other side, or the legalizer would push it
# out of the bus strip or the ingress and egress channels into the side channels.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set joined 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[$buffer getGroup] ne "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set other [[$buffer findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
  set groups {}
  foreach iterm [$other getITerms] {
    if {[$iterm getInst] ne $buffer} {
      set group [[$iterm getInst] getGroup]
      dict set groups [expr {$group eq "NULL" ? "none" : [$group getName]}] $group
    }
  }
  if {[dict size $groups] == 1 && ![dict exists $groups none]} {
    [lindex [dict values $groups] 0] addInst $buffer
    incr joined
  }
}
puts "port buffers: $joined joined the region of their logic"

# Port nets held
# Setup repair resizes and removes buffers across the whole top, and once took away an output
# port's buffer, which left egress_data[31] on a driver 110 um from its pin at 191 ps. The net
# between each port and its buffer is held, so every port keeps a buffer beside its pin.
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in [concat $clock_ports scan_en] || [llength [$net getITerms]] != 1} {
    continue
  }
  if {[string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "port buffers: $held port nets held"

# Bus and scan nets on the upper layers
# The port buffers made new nets, so the holds are given again before any repair.
source $flow_dir/engine_nets.tcl
hold_upper_nets

# Clock buffers into the regions of their loads
# The regions of the bus stages, ingress and egress keep out every cell that is not in their group,
# and the tree's new buffers join no group, so they were left outside, up to 20 um from their loads
# (egress leaf nets reached 94 ps). A clock buffer whose loads all lie in one group joins it and
# moves to their centre, from the leaves up.
proc join_regions {} {
  set block [ord::get_db_block]
  set drivers {}
  foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend drivers [$driver getInst]
    }
  }
  set joined 0
  set kept_names {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $drivers {
      if {[$inst getGroup] ne "NULL"} {
        continue
      }
      set groups {}
      set sum_x 0
      set sum_y 0
      set loads 0
      set trunk 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set trunk 1
          }
          set group [[$iterm getInst] getGroup]
          dict set groups [expr {$group eq "NULL" ? "none" : [$group getName]}] $group
          lassign [$iterm getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
          incr loads
        }
      }
      if {[dict size $groups] == 1 && ![dict exists $groups none]} {
        # A trunk buffer of a clock port's own tree, one that drives other clock buffers, stays
        # where the tree put it if the move would take it further than clock_join_reach. Once the
        # bridges kept every other load off the south strip's branch, the trunk buffer of net_clk
        # that splits its north-south run joined the strip, 88 um south, and its driver then
        # reached it over 167 um at 101.9 ps. Trees behind clock gates start at the gate, which
        # stands at its registers' centre, so their buffers always join.
        lassign [$inst getLocation] x y
        set centre_x [expr {$sum_x / $loads}]
        set centre_y [expr {$sum_y / $loads}]
        set shift [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        if {$trunk && [regexp {_(core|net)_clk$} [$inst getName]] \
            && $shift > $::clock_join_reach * [$block getDbUnitsPerMicron]} {
          if {![dict exists $kept_names [$inst getName]]} {
            puts [format "regions: %s stays, %.1f um from its loads' centre" [$inst getName] \
              [expr {double($shift) / [$block getDbUnitsPerMicron]}]]
          }
          dict set kept_names [$inst getName] 1
          continue
        }
        [lindex [dict values $groups] 0] addInst $inst
        $inst setLocation $centre_x $centre_y
        incr joined
        set changed 1
      }
    }
  }
  puts "regions: $joined clock buffers joined the group of their loads, [llength [dict keys $kept_names]] kept in place"
}

# Clock gates at their registers
# The placer leaves each clock gate by its enable logic. A bus stage's gate clocks 513 registers
# along a whole edge strip, and from there its own weak drive reached the tree's first buffer 76 um
# away in 124 ps. So every gate is moved to the centre of its registers before the tree is built,
# and a gate with more registers than a cluster drives the first buffer of a subtree as a
# clock_gate_cell.
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > $clock_cluster_size + 1} {
    $inst swapMaster [$db findMaster $clock_gate_cell]
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    set centre_x [expr {$sum_x / $count}]
    # A gate keeps to its side of the gate column, where its enable's net ends. The net bus stage's
    # gate clocks registers along the whole strip, and legalized from their centre over the column
    # it went to the far side of the bridge that brings its enable.
    if {[info exists unit_sides]} {
      lassign [column_bounds] west_edge east_edge
      set box [$inst getBBox]
      set site [[lindex [$block getRows] 0] getSpacing]
      if {[x_side [expr {([$box xMin] + [$box xMax]) / 2}]] eq "west"} {
        set centre_x [expr {min($centre_x, $west_edge - [$box getDX] - $site)}]
      } else {
        set centre_x [expr {max($centre_x, $east_edge + $site)}]
      }
    }
    $inst setLocation $centre_x [expr {$sum_y / $count}]
  }
}
detailed_placement

# Scan enable tree
# The pin is on the west edge and the root near the die's centre, so a buffer at the pin drives the
# root. That buffer joins the region of ingress's input stage, which is the only room near the pin.
# Every net above the leaf buffers' inputs is held to the upper layers, where a die-wide branch
# keeps its edges sharp. The tree is built once the clock gates stand at their registers, since a
# gate moved afterwards stretched its leaf net to 128 ps once extracted. No repair touches it: with
# the case lifted, repair chained BUFx2 cells across the die (23 levels) and sized tree buffers down.
build_scan_enable_levels $scan_enable_levels $scan_enable_fanout
set port_net [[$block findBTerm scan_en] getNet]
set root [[lindex [$port_net getITerms] 0] getInst]
lassign [[$block findBTerm scan_en] getFirstPinLocation] found port_x port_y
set port_buffer_cell [insert_buffer -buffer_cell $scan_enable_port_buffer -load_pins [get_pins [$root getName]/A] \
  -location [list [expr {double($port_x) / $dbu + 2.0}] [expr {double($port_y) / $dbu}]] \
  -buffer_name scan_enable -net_name scan_enable]
set root [$block findInst [get_full_name $port_buffer_cell]]
[$block findGroup u_ingress_u_skid_group] addInst $root
set upper_nets [list [$port_net getName]]
set queue [list [[$root findITerm Y] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      if {[lindex $upper_nets end] ne [$net getName]} {
        lappend upper_nets [$net getName]
      }
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
hold_net_layers $scan_enable_upper_layers [get_nets $upper_nets]
puts "scan enable: [llength $upper_nets] nets above the leaves on $scan_enable_upper_layers"
detailed_placement
repeat_scan_enable_nets $scan_enable_slew 6
check_scan_enable_slew $scan_enable_check

# Trees
# A partition's clock pin is a sink whose view gives its own tree as max_clock_tree_path, so the
# builder clocks the pin that much ahead of the top's registers.
foreach clock $clock_ports {
  set_max_transition -clock_path $clock_slew_aim [get_clocks $clock]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[tree_limits $clock_slew_aim $clock_skew_limit]
set_propagated_clock [all_clocks]
join_regions
detailed_placement

# Gated trunks
# The tree builder may leave a clock gate driving its subtree's first branches directly. Along a bus
# stage's 294 um strip the ICGx4 then reached a branch 119 um away in 97 ps, so a gate whose output
# is over the aim gets a strong buffer of its own right beside it.
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {[lindex [net_worst_slew $net] 0] <= $clock_slew_aim} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [$inst getLocation] x y
  set trunk [insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name gated_trunk -net_name gated_trunk]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst [$block findInst [get_full_name $trunk]]
  }
  puts "clock gate [$inst getName]: trunk buffer for [llength $loads] loads"
}
detailed_placement

# Constraints on the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Skew among the top's registers
# The builder left the top's registers 412 to 532 ps at SS. Its branch to the egress skid buffer
# ran north along the east side channel to u_forward2's gate at y = 193 um and back south through
# a chain of delay buffers, and ended on a leaf 66 um from u_egress.u_skid.head_valid, which was
# clocked 90 ps after the mean. The tree is evened out by skew alone, because the port budgets
# count from the mean arrival and the data paths are repaired afterwards.
even_out_clock_tree $clock_register_skew
detailed_placement
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# Partitions against the top's registers
# Each partition's flops are clocked at its pin's arrival plus its own mean insertion delay, from
# its records. That sum must land within partition_offset_limit of the mean arrival at the top's
# own flops, at both corners.
proc pin_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc partition_insertion {partition corner} {
  foreach name {final_figures.txt insertion.txt} {
    set path $::build_dir/../$partition/$name
    if {![file exists $path]} {
      continue
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[regexp -line "^(insertion_)?${corner}(_ps)? (\[-0-9.\]+)" $text -> prefix suffix value]} {
      return $value
    }
  }
  error "partition $partition: no insertion delay at the $corner corner in its records"
}

# Returns {pin_ps insertion_ps offset_ps} of one partition instance at one corner
proc partition_offset {inst corner} {
  set partition [dict get {lstm_lane lane lstm_gate gate} [[$inst getMaster] getName]]
  set pin [pin_arrival [get_pins [$inst getName]/core_clk] $corner]
  set insertion [partition_insertion $partition $corner]
  return [list $pin $insertion [expr {$pin + $insertion - [mean_clock_arrival core_clk $corner]}]]
}

set partition_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_insts $inst
  }
}

# Partition clock pins
# The builder aims a partition's pin at the view's latest register (max_clock_tree_path), which
# left the partitions' registers 30 to 40 ps ahead of the top's on average. Buffers in front of the
# pin take up that lead, one at a time, while the slow corner's offset is beyond partition_offset_aim.
foreach inst $partition_insts {
  set added 0
  while {[lindex [partition_offset $inst slow] 2] < -$partition_offset_aim && $added < 4} {
    lassign [[$inst findITerm core_clk] getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell $partition_delay_buffer -load_pins [get_pins [$inst getName]/core_clk] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name partition_clock -net_name partition_clock
    detailed_placement
    estimate_parasitics -placement
    incr added
  }
  puts "[$inst getName]: $added delay buffers ahead of its clock pin"
}

# Early register banks
# A bank whose clock gate hangs off a short branch of the tree can be clocked well ahead of the
# mean. In one build egress's word banks, whose gates sit beside a leaf buffer of the trunk, were
# 42.5 ps ahead at SS, past partition_offset_limit. Such a gate gets a delay buffer ahead of its
# clock pin, one per pass, while its earliest register is more than bank_early_aim ahead of the
# mean at SS.
proc bank_registers {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

for {set pass 0} {$pass < 2} {incr pass} {
  set arrivals {}
  dict for {sink time} [dict get [::clock_arrival::sinks core_clk] slow] {
    dict set arrivals [get_full_name $sink] $time
  }
  set mean [mean_clock_arrival core_clk slow]
  set delayed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set times {}
    foreach pin [bank_registers $inst] {
      if {[dict exists $arrivals $pin]} {
        lappend times [dict get $arrivals $pin]
      }
    }
    if {[llength $times] == 0 || $mean - [tcl::mathfunc::min {*}$times] <= $bank_early_aim} {
      continue
    }
    lassign [[$inst findITerm CLK] getAvgXY] found pin_x pin_y
    set buffer [insert_buffer -buffer_cell $partition_delay_buffer -load_pins [get_pins [$inst getName]/CLK] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name bank_clock -net_name bank_clock]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst [$block findInst [get_full_name $buffer]]
    }
    puts [format "clock gate %s: registers from %.1f ps against a mean of %.1f ps, delay buffer added" \
      [$inst getName] [tcl::mathfunc::min {*}$times] $mean]
    incr delayed
  }
  if {$delayed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

set offsets [open $build_dir/partition_clocks.rpt w]
puts $offsets "# instance corner pin_ps insertion_ps flops_ps top_mean_ps offset_ps"
set worst_offset 0.0
set top_arrivals [::clock_arrival::sinks core_clk]
foreach corner {slow fast} {
  set top_mean [mean_clock_arrival core_clk $corner]
  set times [lsort -real [dict values [dict get $top_arrivals $corner]]]
  puts [format "top registers at the %s corner: %.1f to %.1f ps, mean %.1f ps" $corner \
    [lindex $times 0] [lindex $times end] $top_mean]
  set worst_offset [expr {max($worst_offset, [lindex $times end] - $top_mean, $top_mean - [lindex $times 0])}]
  set ordered [lsort -real -stride 2 -index 1 [dict get $top_arrivals $corner]]
  puts "top registers at the $corner corner: earliest [get_full_name [lindex $ordered 0]],\
    latest [get_full_name [lindex $ordered end-1]]"
  foreach inst $partition_insts {
    lassign [partition_offset $inst $corner] pin_arrival insertion offset
    set flops [expr {$pin_arrival + $insertion}]
    puts $offsets [format "%s %s %.1f %.1f %.1f %.1f %.1f" [$inst getName] $corner $pin_arrival $insertion \
      $flops $top_mean $offset]
    puts [format "%s at the %s corner: pin %.1f ps + insertion %.1f ps = %.1f ps, top registers %.1f ps, offset %.1f ps" \
      [$inst getName] $corner $pin_arrival $insertion $flops $top_mean $offset]
    set worst_offset [expr {max($worst_offset, abs($offset))}]
  }
}
close $offsets
if {$worst_offset > $partition_offset_limit} {
  error "a partition's flops or a top register are clocked [format %.1f $worst_offset] ps off the top's mean"
}

# Latency budget
# The top's registers, and with them every partition's flops, are clocked within the budget's
# tolerance of its figure at each corner. A tree that comes out later eats into the hold margin at
# FF that the partitions' views were written for.
foreach corner {slow fast} {
  set mean [mean_clock_arrival core_clk $corner]
  set target [dict get $top_clock_budget $corner]
  set tolerance [dict get $top_clock_tolerance $corner]
  puts [format "top registers at the %s corner: mean %.1f ps, budget %.0f +/- %.0f ps" $corner $mean $target $tolerance]
  if {abs($mean - $target) > $tolerance} {
    error [format "the top's tree clocks its registers at %.1f ps at the %s corner, off its budget of %.0f +/- %.0f ps" \
      $mean $corner $target $tolerance]
  }
}

check_clock_slew $clock_slew_limit $build_dir/clock_slew.rpt

# Limits, setup, then hold at both corners
# Limits are repaired here with a margin, since the routed estimate reads the long strip and channel
# nets up to half as slow again, and the top does not repair limits on its global routes. Setup
# repair changes only the cells of failing paths: sizing the whole top for area took 5,277 drivers
# down and left long channel nets slow once routed.
repair_design -slew_margin $repair_slew_margin
set hold_start [instance_names]
repair_failing_setup
record_hold_cells 8_cts $hold_start hold*
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin

# Hold in shift
set ::SIGNOFF_MODE shift
read_constraints
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
record_hold_cells 8_cts $before
set ::SIGNOFF_MODE func
read_constraints
detailed_placement
check_placement -verbose

# Checks and reports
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
