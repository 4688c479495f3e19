# Settings and helpers of the stages from the clock tree on

# Clock tree
# A level's own file may set any of these first.
set route_defaults {
  clock_layers M4-M5
  clock_wire_layers {M4 M5}
  clock_root_buffer BUFx16f_ASAP7_75t_R
  clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  clock_cluster_size 20
  clock_cluster_diameter 25
  sram_clock_buffer BUFx12f_ASAP7_75t_R
  sram_tap_slew 65
  sram_buffered_slew 75
  sram_tap_buffer BUFx12f_ASAP7_75t_R
  sram_tap_corner 0
  sram_clock_offset 1.5
  clock_slew_aim 55
  clock_slew_limit 85
  clock_skew_limit 40
  sram_lead 20
  tap_window 30
  tap_trials 12
  hold_margin 5
  hold_area_limit 10
  scan_enable_fanout 16
  scan_enable_levels {{BUFx4_ASAP7_75t_R 10} {BUFx8_ASAP7_75t_R 30} {BUFx16f_ASAP7_75t_R 80}
    {BUFx24_ASAP7_75t_R 1000}}
  scan_enable_slew 60
  scan_enable_check 80
  scan_enable_strong_buffer BUFx12f_ASAP7_75t_R
  scan_enable_limit 120
  estimate_by_rules 0
  port_buffer BUFx4_ASAP7_75t_R
  route_adjustments {M2-M5 0.25}
  route_start_slack 20
  fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
}
foreach {name value} $route_defaults {
  if {![info exists $name]} {
    set $name $value
  }
}

# Slow and fast corners in one session

proc read_libraries_by_corner {} {
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
      # The fast corner also ships a later SIMPLE library (250407) with arcs missing, so only the
      # platform's own dates are read.
      foreach lib [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[12\]*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }

    # The SRAMs have a typical view only, so both corners read it and the SDC derates it
    foreach master $::sram_masters {
      read_liberty -corner $corner $::platform_dir/lib/NLDM/$master.lib
    }
    foreach partition $::partitions {
      read_liberty -corner $corner $::build_dir/../$partition/abstract/$partition.$corner.lib
    }
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
}

proc load_stage_by_corner {name} {
  read_libraries_by_corner
  read_db $::build_dir/$name.odb
  read_constraints
  estimate_like_extraction
}

# Estimates from the extraction rules
# A level that sets estimate_by_rules has its estimates foretell extraction from the rules that
# sign-off extracts with. The platform's setRC.tcl, which every read of the constraints sources
# again, would otherwise put back its averaged wire values (32 ohm/um for every signal wire).
proc estimate_like_extraction {} {
  if {$::estimate_by_rules} {
    estimate_from_rules $::platform_dir/rcx_patterns.rules
  }
}

# Clock network by netlist
# Nets from the clock ports (core_clk unless a level sets clock_ports) through buffers, inverters
# and clock gates, so the SRAM gates that are off the tree for a while are still found once they
# hang on it again.
proc clock_nets {} {
  set block [ord::get_db_block]
  set ports core_clk
  if {[info exists ::clock_ports]} {
    set ports $::clock_ports
  }
  set queue [lmap port $ports {[$block findBTerm $port] getNet}]
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Worst transition on one net, in ps
proc net_worst_slew {net} {
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    foreach transition {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $transition]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list $worst $worst_pin]
}

# Clock edges at the slow corner
# Writes the worst transition of every clock net and stops the stage when one passes the limit.
proc check_clock_slew {limit report} {
  set worst 0.0
  set worst_pin ""
  set over 0
  set handle [open $report w]
  puts $handle "# net worst_transition_ps pin"
  foreach net [clock_nets] {
    lassign [net_worst_slew $net] net_worst net_pin
    puts $handle [format "%s %.1f %s" [$net getName] $net_worst $net_pin]
    if {$net_worst > $limit} {
      incr over
    }
    if {$net_worst > $worst} {
      set worst $net_worst
      set worst_pin $net_pin
    }
  }
  close $handle
  puts [format "clock transition: worst %.1f ps at %s, %d nets over %.0f ps" $worst $worst_pin $over $limit]
  if {$over > 0} {
    error "$over clock nets are over $limit ps of transition at the slow corner"
  }
}

# Scan enable tree
# scan_en is held constant in both modes, so repair buffers it as it finds it, here in chains up to
# 14 cells deep. The stage takes those cells out and builds a tree by place, level by level: each
# buffer drives at most scan_enable_fanout loads of one tile, and the tiles grow up the tree.
proc scan_enable_sinks {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set queue [list [list $port_net 0]]
  set sinks {}
  set cells {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend cells $inst
        set next [expr {[string match INV* $master] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $next]
          }
        }
      } elseif {$inverted} {
        error "scan enable reaches [$inst getName] inverted"
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $port_net $sinks $cells]
}

# One level of the tree: loads grouped by tile, at most fanout a buffer, each buffer at its
# loads' centre. Returns the new buffers' inputs.
proc buffer_scan_enable_level {loads cell tile fanout} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tiles {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    dict lappend tiles "[expr {$x / round($tile * $dbu)}] [expr {$y / round($tile * $dbu)}]" [list $load $x $y]
  }
  set inputs {}
  dict for {key members} $tiles {
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set group [lrange $members $first [expr {$first + $fanout - 1}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member load x y
        lappend pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        incr sum_x $x
        incr sum_y $y
      }
      set location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name scan_enable -net_name scan_enable]
      lappend inputs [[ord::get_db_block] findInst [get_full_name $buffer]]
    }
  }
  return [lmap inst $inputs {$inst findITerm A}]
}

proc build_scan_enable_levels {levels fanout} {
  lassign [scan_enable_sinks] port_net sinks cells
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne $port_net && [$iterm isOutputSignal]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach sink $sinks {
    if {[$sink getNet] ne "NULL"} {
      $sink disconnect
    }
    $sink connect $port_net
  }
  puts "scan enable: [llength $cells] old buffers taken out, [llength $sinks] loads"

  # Levels from the leaves up; the last one's tile spans the core, so the port drives one buffer
  set loads $sinks
  set built {}
  foreach level $levels {
    lassign $level cell tile
    set loads [buffer_scan_enable_level $loads $cell $tile $fanout]
    lappend built {*}$loads
    puts "scan enable tree: [llength $loads] buffers of $cell"
  }
}

proc build_scan_enable_tree {levels fanout aim} {
  build_scan_enable_levels $levels $fanout

  # Long branches get repeaters from repair, which sees the tree's edges only with the case lifted
  detailed_placement
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  repair_design
  read_constraints
  split_scan_enable_nets $aim
}

# Repair stops at the SDC's limit, and extraction reads these wires up to twice as slow as the
# estimate, so a net still over the aim is split in two along its longer side, up to six times.
# Later repair moves cells on the tree's nets, so the stages after the tree call this again. The
# cells are held, because setup repair would take the tree apart, since no timing path runs
# through it.
proc split_scan_enable_nets {aim} {
  lassign [scan_enable_sinks] port_net sinks cells
  foreach inst $cells {
    unset_dont_touch [get_cells [$inst getName]]
    unset_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  for {set round 0} {$round < 6} {incr round} {
    set split 0
    lassign [scan_enable_sinks] port_net sinks cells
    foreach inst $cells {
      set net [[$inst findITerm Y] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
        }
      }

      # A net whose loads spread wider than scan_enable_strong_reach gets the strong buffer,
      # whatever its estimate. In the lane such a net runs along the strip under the SRAMs, where
      # the router took 53 um between two loads round to 99 um, and a BUFx3 then drove it at
      # 149 ps once extracted, against the estimate's 69 ps.
      if {[info exists ::scan_enable_strong_reach] && [llength $loads] >= 2} {
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set reach [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
        set strong [[ord::get_db] findMaster $::scan_enable_strong_buffer]
        if {$reach > $::scan_enable_strong_reach && [[$inst getMaster] getWidth] < [$strong getWidth]} {
          replace_cell [get_cells [$inst getName]] [get_lib_cells $::scan_enable_strong_buffer]
          incr split
          continue
        }
      }

      if {[lindex [net_worst_slew $net] 0] <= $aim} {
        continue
      }
      # A lone far load gets a stronger driver instead, since repair chains weak buffers there.
      if {[llength $loads] < 2} {
        if {[[$inst getMaster] getName] ne $::scan_enable_strong_buffer} {
          replace_cell [get_cells [$inst getName]] [get_lib_cells $::scan_enable_strong_buffer]
          incr split
        }
        continue
      }
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set half [lrange [lsort -integer -index $axis $loads] [expr {[llength $loads] / 2}] end]
      buffer_scan_enable_level [lmap load $half {lindex $load 0}] [[$inst getMaster] getName] 1000 1000
      incr split
    }
    if {$split == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    puts "scan enable tree: $split nets split"
  }
  read_constraints
  lassign [scan_enable_sinks] port_net sinks cells
  foreach inst $cells {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
  puts "scan enable tree: [llength $cells] cells held"
}

# Repeaters on the planned tree
# A tree net over the aim gets a repeater of its driver's cell halfway between the driver and the
# centre of its farther half of loads, which takes over that half. Moving loads to a buffer at their
# own centre, as split_scan_enable_nets does, leaves the long wire in front of it, so a die-wide
# branch never came under the aim that way.
proc repeat_scan_enable_nets {aim rounds} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  hold_scan_enable_tree 0
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  for {set round 0} {$round < $rounds} {incr round} {
    set repeated 0
    lassign [scan_enable_sinks] port_net sinks cells
    foreach inst $cells {
      set net [[$inst findITerm Y] getNet]
      if {[lindex [net_worst_slew $net] 0] <= $aim} {
        continue
      }
      lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
        }
      }
      set far [lrange [lsort -integer -index 1 $loads] [expr {[llength $loads] / 2}] end]
      set sum_x 0
      set sum_y 0
      foreach load $far {
        incr sum_x [lindex $load 2]
        incr sum_y [lindex $load 3]
      }
      set x [expr {($driver_x + double($sum_x) / [llength $far]) / 2 / $dbu}]
      set y [expr {($driver_y + double($sum_y) / [llength $far]) / 2 / $dbu}]
      insert_buffer -buffer_cell [[$inst getMaster] getName] -location [list $x $y] \
        -load_pins [lmap load $far {get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}] \
        -buffer_name scan_enable -net_name scan_enable
      incr repeated
    }
    if {$repeated == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    puts "scan enable tree: $repeated repeaters"
  }
  read_constraints
  hold_scan_enable_tree 1
}

# Holds the tree's cells and nets against repair, or frees them
proc hold_scan_enable_tree {held} {
  lassign [scan_enable_sinks] port_net sinks cells
  foreach inst $cells {
    set cell [get_cells [$inst getName]]
    set net [get_nets [[[$inst findITerm Y] getNet] getName]]
    if {$held} {
      set_dont_touch $cell
      set_dont_touch $net
    } else {
      unset_dont_touch $cell
      unset_dont_touch $net
    }
  }
  if {$held} {
    puts "scan enable tree: [llength $cells] cells held"
  }
}

# Walks the built tree and stops the stage when a net drives more than max_fanout pins.
proc check_scan_enable_tree {max_fanout report} {
  set block [ord::get_db_block]
  set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
  set buffers 0
  set depth 0
  set worst 0
  set handle [open $report w]
  puts $handle "# net level loads"
  while {[llength $queue]} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$level + 1}]]
          }
        }
      }
    }
    puts $handle "[$net getName] $level $loads"
    set depth [expr {max($depth, $level + 1)}]
    set worst [expr {max($worst, $loads)}]
  }
  close $handle
  puts "scan enable tree: $buffers buffers, $depth levels, at most $worst loads a net"
  if {$worst > $max_fanout} {
    error "a scan enable net drives $worst pins, over $max_fanout"
  }
}

# Extracted parasitics
# One rule set serves both corners, and each corner reads the file on its own, because a single
# read_spef for all corners left fast-corner hold a few ps off.
proc read_corner_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::extracted 1
}

# Worst setup and hold slack of each corner, printed and returned as a dict
proc corner_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "%s corner: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
    dict set slacks $corner [list $setup $hold]
  }
  return $slacks
}

# Port drivers
# Hold repair on an output port puts its buffer between the port buffer and the pin, where it
# drives the top's wire. A level that sets strong_port_drivers gives such a buffer the port
# buffer's master after each hold repair.
proc strengthen_port_drivers {} {
  if {![info exists ::strong_port_drivers] || !$::strong_port_drivers} {
    return
  }
  set strong [[ord::get_db] findMaster $::port_buffer]
  regexp {x([0-9]+)} [$strong getName] -> strong_drive
  set count 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
      continue
    }
    set driver [[$port getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[string match hold* [$inst getName]] && [regexp {^BUFx([0-9]+)} [[$inst getMaster] getName] -> drive]
        && $drive < $strong_drive} {
      $inst swapMaster $strong
      incr count
    }
  }
  puts "port drivers: $count hold buffers take $::port_buffer"
}

# Hold cells by stage
# Each stage lists the cells that its hold repairs added in hold_cells.STAGE.list, and the hold
# check adds up every stage's list. A session starts a list anew at its first record, so a stage
# that runs again leaves no stale names. Setup repair pads hold too where its own changes break it,
# with buffers named hold like the hold repair's, so around a setup repair only those are listed
# (pattern hold*).
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc record_hold_cells {stage before {pattern *}} {
  set list $::build_dir/hold_cells.$stage.list
  set handle [open $list [expr {[info exists ::hold_lists_begun($stage)] ? "a" : "w"}]]
  set ::hold_lists_begun($stage) 1
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && [string match $pattern $name]} {
      puts $handle $name
      incr count
    }
  }
  close $handle
  puts "hold cells: $count added to [file tail $list]"
}

# Violations that the router's report lists
proc route_violations {report} {
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Scan enable edges
# With scan_en under case analysis the timer sees no edge on the tree, so its transitions are
# measured with the case lifted, and the stage stops where one is over the limit.
proc check_scan_enable_slew {limit} {
  unset_case_analysis [get_ports scan_en]
  if {![info exists ::extracted]} {
    estimate_parasitics -placement
  }
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm scan_en] getNet]]
  set worst 0.0
  set worst_pin ""
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [net_worst_slew $net] slew pin
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  read_constraints
  puts [format "scan enable: worst transition %.1f ps at %s" $worst $worst_pin]
  if {$worst > $limit} {
    error "the scan enable tree reaches [format %.1f $worst] ps, over $limit ps"
  }
}
