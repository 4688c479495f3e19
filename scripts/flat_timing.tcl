# Flat timing of a level with its partitions: both modes at the slow and fast corners, then skew at every corner
# LEVEL names the level. TIMING_DIR holds each level's netlist and parasitics as LEVEL.v and
# LEVEL.spef. CLOCK_TREE is 1 once every level has its clock tree, else clocks stay ideal.
# DESIGN_REVISION picks the constraints' revision, base by default.

set level $::env(LEVEL)
set revision base
if {[info exists ::env(DESIGN_REVISION)]} {
  set revision $::env(DESIGN_REVISION)
}
set label [expr {$revision eq "base" ? $level : "$level $revision"}]
set work $::env(TIMING_DIR)
set clock_tree $::env(CLOCK_TREE)
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set skew_limit 100.0
set tops {lane lstm_lane gate lstm_gate engine lstm_engine}
set copies {lane {u_lane0 u_lane1 u_lane2 u_lane3} gate {u_gate}}
set partitions [expr {$level eq "engine" ? {lane gate} : {}}]
set failures 0
proc result {verdict text} {
  puts "$verdict $text"
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

# Libraries by corner
# The SRAMs have a typical view only, which every corner reads and the SDC derates. The typical
# corner serves the skew figure alone.
foreach {corner tag} {slow SS fast FF typical TT} {
  set libraries($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[12\]*.lib*]] {
      read_liberty $lib
      lappend libraries($corner) $lib
    }
  }
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
  foreach corner {slow fast typical} {
    lappend libraries($corner) $platform_dir/lib/NLDM/$master.lib
  }
}

# Netlists, partitions first
foreach name [concat $partitions $level] {
  read_verilog $work/$name.v
}
link_design [dict get $tops $level]

# Modes and scenes
foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
  }
}
define_scene func_typical -mode func -liberty $libraries(typical)

# Parasitics
# One set of extraction rules serves both corners, so each level has one file.
set annotated {}
if {[file exists $work/$level.spef]} {
  read_spef $work/$level.spef
  lappend annotated $level
}
foreach partition $partitions {
  if {![file exists $work/$partition.spef]} {
    continue
  }
  foreach instance [dict get $copies $partition] {
    read_spef -path $instance $work/$partition.spef
  }
  lappend annotated $partition
}
# Constraints, after the parasitics, since the port budgets count from the mean clock arrival
if {$clock_tree} {
  set ::clock_tree_built 1
}
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_sdc -mode $mode constraints/$level.sdc
}

puts "parasitics: [expr {$::env(PARASITICS) eq "routed" ? "extracted from the routed levels" : "estimated from placement"}]\
  for [join $annotated {, }]"
foreach name [concat $partitions $level] {
  if {$name ni $annotated} {
    result FAIL "timing $label: $name has no parasitics"
  }
}

# Setup and hold
set report $work/paths.rpt
file delete $report
foreach mode {func shift} {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    set setup [worst_slack -max -scene $scene]
    set setup_total [total_negative_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    set hold_total [total_negative_slack -min -scene $scene]
    set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
    result $verdict [format "timing %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $label $scene $setup $setup_total $hold $hold_total]
    with_output_to_variable paths {
      report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded
      report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded
    }
    set handle [open $report a]
    puts $handle "==== $scene\n$paths"
    close $handle
  }
}

# SRAM derate
# The SRAMs' typical view is read at every corner, so their arcs must carry the 10% early and late
# of the specification, which the ratio of the late to the early delay shows whatever the
# nominal one. It is read on the clock-to-output arc of one macro of each master, at SS.
set_mode func
set sram_ratio [expr {1.10 / 0.90}]
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  set names [lsort [lmap cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {get_full_name $cell}]]
  if {[llength $names] == 0} {
    continue
  }
  set sram [lindex $names 0]
  set pin [lindex [get_pins $sram/rd_out*] 0]
  set arcs {}
  foreach delay {max min} {
    with_output_to_variable path {
      report_checks -scenes func_slow -rise_through $pin -path_delay $delay -format full -digits 2
    }
    foreach line [split $path \n] {
      if {[string first "[get_full_name $pin] ($master)" $line] >= 0 && [regexp {^\s*([0-9.]+)\s} $line -> arc]} {
        lappend arcs $arc
        break
      }
    }
  }
  if {[llength $arcs] != 2} {
    result FAIL "sram derate $label $master: no clock-to-output arc of $sram in its paths at SS"
    continue
  }
  lassign $arcs late early
  set ratio [expr {$late / $early}]
  result [expr {abs($ratio - $sram_ratio) < 0.005 ? "PASS" : "FAIL"}] [format \
    "sram derate %s %s: clock to %s %.1f ps late, %.1f ps early at SS, ratio %.3f against %.3f" \
    $label $master [get_full_name $pin] $late $early $ratio $sram_ratio]
}

# The hold uncertainty that the revision's constraints gave, as the reported hold paths carry it
if {$revision ne "base"} {
  set handle [open $report]
  set uncertainties [lsort -unique -real [regexp -all -inline -line {^\s+[0-9.]+(?=\s+[-0-9.]+\s+clock uncertainty)} \
    [read $handle]]]
  close $handle
  if {[llength $uncertainties] == 0} {
    result FAIL "timing $label: no hold path with a clock uncertainty in $report"
  } else {
    puts "note: revision $revision, hold uncertainty [join [lmap value $uncertainties {string trim $value}] {, }] ps\
      on the reported hold paths"
  }
}

# Skew per clock domain
# The spread of arrivals at every flop clock pin of the hierarchy, in the functional mode, with
# derates taken off. SRAM clock pins are left out, since the tree clocks them early on purpose,
# and their arrivals are only printed.
set_mode func
set_timing_derate -early 1.0
set_timing_derate -late 1.0
proc rise_arrival {pin scene clock} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 2 $pin
  }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return $late
}
foreach corner {slow fast typical} {
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set flops {}
    set srams {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [rise_arrival $pin func_$corner $name]
      if {$arrival eq ""} {
        continue
      }
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend srams $arrival
      } else {
        lappend flops [list $arrival [get_full_name $pin]]
      }
    }
    if {[llength $flops] == 0} {
      result FAIL "skew $label $name $corner: no flop clock pin has an arrival"
      continue
    }
    set flops [lsort -real -index 0 $flops]
    lassign [lindex $flops 0] early early_pin
    lassign [lindex $flops end] late late_pin
    set skew [expr {$late - $early}]
    set figures [format "%.1f ps over %d flops (%.1f at %s to %.1f at %s), limit %.0f" $skew [llength $flops] \
      $early $early_pin $late $late_pin $skew_limit]
    if {[llength $srams] > 0} {
      set srams [lsort -real $srams]
      append figures [format ", %d SRAMs at %.1f to %.1f" [llength $srams] [lindex $srams 0] [lindex $srams end]]
    }
    if {!$clock_tree} {
      result FAIL "skew $label $name $corner: clocks are ideal, no tree built yet"
    } elseif {$skew > $skew_limit} {
      result FAIL "skew $label $name $corner: $figures"
    } else {
      result PASS "skew $label $name $corner: $figures"
    }
  }
}

# Clocking
# Every SRAM clock pin is driven by a clock gate, through buffers at most, and at the top net_clk
# clocks the network stages and their reset synchronizer alone.
set_mode func
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set ungated {}
foreach sram $srams {
  set pin [get_pins [get_full_name $sram]/clk]
  set driver ""
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      break
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  if {$driver eq "" || ![string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
    lappend ungated [get_full_name $sram]
  }
}
if {[llength $srams] == 0} {
  result FAIL "clocking $label: no SRAM found"
} elseif {[llength $ungated] > 0} {
  result FAIL "clocking $label: [llength $ungated] of [llength $srams] SRAMs without a clock gate, first [lindex $ungated 0]"
} else {
  result PASS "clocking $label: [llength $srams] SRAMs, each behind a clock gate"
}
if {$level eq "engine"} {
  set stray {}
  foreach register [all_registers -clock [get_clocks net_clk] -cells] {
    if {![regexp {^u_net_(stage[12]|reset_sync)[./]} [get_full_name $register]]} {
      lappend stray [get_full_name $register]
    }
  }
  set stage_registers 0
  foreach register [all_registers -cells] {
    if {[regexp {^u_net_(stage[12]|reset_sync)[./]} [get_full_name $register]]} {
      incr stage_registers
    }
  }
  set net_registers [llength [all_registers -clock [get_clocks net_clk] -cells]]
  if {[llength $stray] > 0 || $net_registers != $stage_registers} {
    result FAIL "clocking $label: net_clk registers $net_registers, network stage registers $stage_registers,\
      [llength $stray] outside the stages, first [lindex $stray 0]"
  } else {
    result PASS "clocking $label: net_clk clocks $net_registers registers, all in the network stages"
  }
}

# Slew across the hierarchy, with the SDC's limit
with_output_to_variable violations {
  report_check_types -max_slew -violators
}
set handle [open $work/slew.rpt w]
puts $handle $violations
close $handle
set slew_count [regexp -all -line {VIOLATED} $violations]
set slew_text "slew $label: $slew_count pins over the limit"
if {$revision ne "base"} {
  with_output_to_variable worst {
    report_check_types -max_slew
  }
  if {[regexp -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $worst -> pin limit slew]} {
    append slew_text [format " of %.0f ps, worst %.1f ps at %s" $limit $slew $pin]
  } else {
    result FAIL "slew $label: no transition figure in the report"
  }
}
result [expr {$slew_count == 0 ? "PASS" : "FAIL"}] $slew_text

if {$failures > 0} {
  exit 1
}
