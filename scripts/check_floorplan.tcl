# Floorplan and scan checks on a placed level's DEF, against the flow's own settings

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
source flow/$level.tcl

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}
# Net name behind any buffers and inverters that repair put on it
proc net_name {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform_dir/lef/$master.lef
}
foreach partition $partitions {
  read_lef $build_dir/../$partition/abstract/$partition.lef
}
read_def $build_dir/7_detail.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core_width [expr {double([$die dx]) / $dbu}]
set core_height [expr {double([$die dy]) / $dbu}]

# Utilization
# Standard-cell area over core area less macro area, taps and fillers left out
set cell_area 0.0
set macro_area 0.0
set macros_found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros_found $inst
  } elseif {![string match TAPCELL* [$master getName]] && ![string match FILL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set placed_utilization [expr {$cell_area / ($core_area - $macro_area)}]
if {$partitions eq {}} {
  if {$placed_utilization > 0.75} {
    fail [format "utilization %.1f%% after repair, over 75%%" [expr {100 * $placed_utilization}]]
  } else {
    pass [format "utilization %.1f%% of %.1f x %.1f um" [expr {100 * $placed_utilization}] $core_width $core_height]
  }
}
set handle [open $build_dir/floorplan.log]
set log [read $handle]
close $handle
if {[regexp {outline ([0-9.]+) x ([0-9.]+) um, cells ([0-9.]+) um2, macros ([0-9.]+) um2} $log -> width height cells sram_area]} {
  set start [expr {$cells / ($width * $height - $sram_area)}]
  if {[info exists utilization] && abs($start - $utilization) > 0.02} {
    fail [format "floorplan utilization %.1f%%, target %.0f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
  } else {
    pass [format "floorplan utilization %.1f%%" [expr {100 * $start}]]
  }
} else {
  fail "floorplan log has no outline line"
}

# Macros: count, orientation, pin edge towards the logic, keep-outs
if {[llength $macros_found] != [llength $macros]} {
  fail "[llength $macros_found] macros placed, [llength $macros] planned"
}
foreach entry $macros {
  lassign $entry path master orientation
  set inst {}
  foreach candidate $macros_found {
    if {[[$candidate getMaster] getName] eq $master && [string match "*${path}*" [$candidate getName]]} {
      set inst $candidate
    }
  }
  if {$inst eq {}} {
    fail "macro $path ($master) is missing"
    continue
  }
  if {[$inst getOrient] ne $orientation} {
    fail "macro $path is [$inst getOrient], planned $orientation"
    continue
  }
  set box [$inst getBBox]
  if {$orientation in {R0 MX}} {
    set pin_edge_free [expr {[$box xMin] > [$die xMin]}]
  } else {
    set pin_edge_free [expr {[$box xMax] < [$die xMax]}]
  }
  if {!$pin_edge_free} {
    fail "macro $path has its pins on the die edge"
    continue
  }
  pass "macro $path $orientation, pins towards the logic"
}
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros_found {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] \
        && [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells in macro keep-outs of $macro_halo um"
} else {
  pass "macro keep-outs of $macro_halo um are clear"
}

# Pins: edge and stretch of their group, M4 on east and west, M5 on north and south
set layer_of_edge {left M4 right M4 bottom M5 top M5}
set misplaced 0
foreach group $pin_groups {
  lassign $group edge begin end patterns
  set begin [expr $begin]
  set end [expr $end]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    switch $edge {
      left {set on_edge [expr {$x < 0.5}]; set along $y}
      right {set on_edge [expr {$x > $core_width - 0.5}]; set along $y}
      bottom {set on_edge [expr {$y < 0.5}]; set along $x}
      top {set on_edge [expr {$y > $core_height - 0.5}]; set along $x}
    }
    if {!$on_edge || $along < $begin - 0.01 || $along > $end + 0.01 || $layer ne [dict get $layer_of_edge $edge]} {
      incr misplaced
      if {$misplaced <= 5} {
        puts "  $name at ($x, $y) on $layer, planned $edge $begin-$end"
      }
    }
  }
}
if {$misplaced > 0} {
  fail "$misplaced pins off their planned edge, stretch or layer"
} else {
  pass "pins on their planned edges and layers"
}

# Routing layers: partitions stop at M5, with the supply pins on M5
set top_layer [lindex [split $routing_layers -] 1]
set highest [expr {$partitions eq {} ? "M5" : "M7"}]
if {[string range $top_layer 1 end] > [string range $highest 1 end]} {
  fail "routing layers $routing_layers reach above $highest"
} else {
  pass "routing layers $routing_layers"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {[lsearch -regexp $layers {^M[6-9]$}] >= 0 && $partitions eq {}} {
    fail "$name grid uses [join $layers { }]"
  } else {
    pass "$name grid on [join $layers { }]"
  }
}

# Scan chains
# Every scan flop in exactly one chain, at most 1000 flops and one clock a chain, joined QN to SI from
# the chain's scan_in to its scan_out, and no chain ending on a synchronizer's first stage.
set chains {}
set handle [open $build_dir/chains.txt]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] chain position flop clock
  dict lappend chains $chain [list $flop $clock]
}
close $handle
set planned 0
foreach domain $scan_domains {
  lassign $domain clock first last
  incr planned [expr {$last - $first + 1}]
}
if {[dict size $chains] != $planned} {
  fail "[dict size $chains] chains, $planned planned"
}
set in_chain {}
dict for {chain members} $chains {
  set clocks [lsort -unique [lmap member $members {lindex $member 1}]]
  if {[llength $members] > 1000} {
    fail "chain $chain has [llength $members] flops"
  }
  if {[llength $clocks] != 1} {
    fail "chain $chain mixes clocks $clocks"
  }
  if {[string match $sync_first_stage [lindex $members end 0]]} {
    fail "chain $chain ends on synchronizer stage [lindex $members end 0]"
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set broken 0
  foreach member $members {
    set inst [$block findInst [lindex $member 0]]
    if {$inst eq "NULL" || [net_name [[$inst findITerm SI] getNet]] ne [net_name $net]} {
      incr broken
    }
    if {$inst ne "NULL"} {
      set net [[$inst findITerm QN] getNet]
      dict set in_chain [lindex $member 0] $chain
    }
  }
  if {[net_name [[$block findBTerm "scan_out\[$chain\]"] getNet]] ne [net_name $net] || $net eq "NULL"} {
    incr broken
  }
  if {$broken > 0} {
    fail "chain $chain is broken in $broken places"
  } else {
    pass "chain $chain: [llength $members] flops on $clocks"
  }
}
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || ([string match SDF* $master] && ![dict exists $in_chain [$inst getName]])} {
    incr loose
  }
}
if {$loose > 0} {
  fail "$loose flops are in no chain"
} else {
  pass "every flop is in a chain"
}

# Clock gates test-enabled by scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
set unenabled 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    if {[net_name [[$inst findITerm SE] getNet]] ne [net_name $scan_enable]} {
      incr unenabled
    }
  }
}
if {$unenabled > 0} {
  fail "$unenabled of $gates clock gates have no test enable on scan_en"
} else {
  pass "$gates clock gates test-enabled by scan_en"
}

if {$failures > 0} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: all passed"
