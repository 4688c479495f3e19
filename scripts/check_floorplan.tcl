# Floorplan and scan checks on a placed level, against the flow's own settings

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set label $level
if {[info exists ::env(REVISION)] && $::env(REVISION) ne "base"} {
  set label "$level $::env(REVISION)"
}

# An ECO's folder has its final DEF alone, so the floorplan log and the chains are the base's,
# which the ECO keeps.
set base_dir $build_dir
if {[info exists ::env(BASE_DIR)]} {
  set base_dir $::env(BASE_DIR)
}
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
# Placement to judge
# We judge the newest DEF that a stage from 7_detail on wrote beside its database, as the flow left
# it (a later stage wins a tie). CI stops the lane at global placement, so a placed.def that is newer
# or alone is legalized here first, since only the legalizer keeps cells out of the halos. That takes
# the lane a few seconds, but the top fails it, so the top is judged from 7_detail on.
# A DEF named by CHECK_DEF is judged as a legal placement.
set def_file {}
foreach stage {11_final 10_route 9_grt 8_cts 7_detail placed} {
  set candidate $build_dir/$stage.def
  if {[file exists $candidate] && ($def_file eq {} || [file mtime $candidate] > [file mtime $def_file])} {
    set def_file $candidate
  }
}
set legal [expr {$def_file ne "$build_dir/placed.def"}]
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
  set legal 1
}
if {$def_file eq {} || ![file exists $def_file]} {
  puts "FAIL no placement of $level to judge in $build_dir"
  exit 1
}
puts "judging [expr {$legal ? "the legal placement" : "the global placement, legalized here,"}] $def_file"
read_def $def_file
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
if {$placed_utilization > 0.75} {
  fail [format "utilization %.1f%% placed, over 75%%" [expr {100 * $placed_utilization}]]
} else {
  pass [format "utilization %.1f%% of %.1f x %.1f um, %.0f um2 of cells" [expr {100 * $placed_utilization}] \
    $core_width $core_height $cell_area]
}
if {$partitions ne {}} {
  # The top has no utilization target, only its shape
  set aspect_found [expr {$core_width / $core_height}]
  if {abs($aspect_found - $die_aspect) > 0.01 * $die_aspect} {
    fail [format "die %.3f x %.3f um is %.3f:1, planned %.2f:1" $core_width $core_height $aspect_found $die_aspect]
  } else {
    pass [format "die %.3f x %.3f um, %.3f:1" $core_width $core_height $aspect_found]
  }
} else {
  set handle [open $base_dir/floorplan.log]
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
}

# Sizes that the planned positions are written in
set die_width $core_width
set die_height $core_height
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
if {$partitions ne {}} {
  set db [ord::get_db]
  set lane_width [expr {double([[$db findMaster lstm_lane] getWidth]) / $dbu}]
  set lane_height [expr {double([[$db findMaster lstm_lane] getHeight]) / $dbu}]
  set gate_width [expr {double([[$db findMaster lstm_gate] getWidth]) / $dbu}]
  set side_channel [expr {($die_width - 2 * $lane_width - $gate_width) / 2}]
  set edge_strip [expr {($die_height - 2 * $lane_height - $middle_channel) / 2}]
}

# Macros: count, orientation, planned place, pin edge towards the logic, keep-outs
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
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  lassign [lrange $entry 3 4] x_expression y_expression
  set planned_x [expr $x_expression]
  set planned_y [expr $y_expression]
  if {abs($x - $planned_x) > 0.06 || abs($y - $planned_y) > 0.06} {
    fail [format "macro %s at (%.3f %.3f), planned (%.3f %.3f)" $path $x $y $planned_x $planned_y]
    continue
  }
  if {$master ni $sram_masters} {
    pass [format "partition %s %s at (%.3f %.3f)" $path $orientation $x $y]
    continue
  }
  if {$orientation in {R0 MX}} {
    set pin_edge_free [expr {[$box xMin] > [$die xMin]}]
  } else {
    set pin_edge_free [expr {[$box xMax] < [$die xMax]}]
  }
  if {!$pin_edge_free} {
    fail "macro $path has its pins on the die edge"
    continue
  }
  pass "macro $path $orientation at its planned place, pins towards the logic"
}

# Legality and keep-outs
# Keep-outs of a global placement that cannot be legalized here are not counted, because its cells
# would stand where this session's legalizer gave up.
set placed [expr {![catch {check_placement}]}]
if {!$placed && !$legal} {
  set placed [expr {![catch {detailed_placement}]}]
}
if {!$placed && $legal} {
  fail "placement in $def_file is not legal"
} elseif {!$placed} {
  fail "global placement cannot be legalized in this session, so its keep-outs are not judged"
}
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
set judged {}
if {$placed || $legal} {
  set judged [$block getInsts]
}
foreach inst $judged {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  foreach macro $macros_found {
    set keepout [$macro getBBox]
    if {$x1 < [$keepout xMax] + $halo && [$keepout xMin] - $halo < $x2 \
        && $y1 < [$keepout yMax] + $halo && [$keepout yMin] - $halo < $y2} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells in macro keep-outs of $macro_halo um"
} elseif {$judged ne {}} {
  pass "macro keep-outs of $macro_halo um are clear"
}

# Channels and lane corners of the top
# Every gap between a lane and the gate, between the two lanes of a side, and between a lane and
# the north or south edge is at most 12 um. The gate spans the die's height at its centre, and each
# lane lies in its own quadrant, turned so that its pin corner faces the centre.
if {$partitions ne {}} {
  proc box_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      return {}
    }
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
  }
  set gaps {}
  lassign [box_of u_gate] gate_x1 gate_y1 gate_x2 gate_y2
  if {abs($gate_y1) > 0.01 || abs($gate_y2 - $die_height) > 0.01 \
      || abs(($gate_x1 + $gate_x2) / 2 - $die_width / 2) > 1.0} {
    fail [format "gate at (%.3f %.3f %.3f %.3f) is no full-height centre column" $gate_x1 $gate_y1 $gate_x2 $gate_y2]
  }
  set corners {u_lane0 {R0 west north} u_lane1 {MX west south} u_lane2 {MY east north} u_lane3 {R180 east south}}
  dict for {lane corner} $corners {
    lassign $corner orientation side end
    lassign [box_of $lane] x1 y1 x2 y2
    set inst [$block findInst $lane]
    set x_centre [expr {($x1 + $x2) / 2}]
    set y_centre [expr {($y1 + $y2) / 2}]
    if {[$inst getOrient] ne $orientation \
        || ($side eq "west") != ($x_centre < $die_width / 2) || ($end eq "north") != ($y_centre > $die_height / 2)} {
      fail "lane $lane is [$inst getOrient] in the [expr {$y_centre > $die_height / 2 ? "north" : "south"}]\
        [expr {$x_centre < $die_width / 2 ? "west" : "east"}], planned $orientation in the $end $side"
    } else {
      pass "lane $lane $orientation in the $end $side, pins towards the centre"
    }
    if {$side eq "west"} {
      dict set gaps "$lane to the gate" [expr {$gate_x1 - $x2}]
    } else {
      dict set gaps "$lane to the gate" [expr {$x1 - $gate_x2}]
    }
    if {$end eq "north"} {
      dict set gaps "$lane to the north edge" [expr {$die_height - $y2}]
    } else {
      dict set gaps "$lane to the south edge" $y1
    }
  }
  dict set gaps "west middle channel" [expr {[lindex [box_of u_lane0] 1] - [lindex [box_of u_lane1] 3]}]
  dict set gaps "east middle channel" [expr {[lindex [box_of u_lane2] 1] - [lindex [box_of u_lane3] 3]}]
  set wide 0
  dict for {gap width} $gaps {
    if {$width < 0 || $width > 12.0} {
      fail [format "channel %s is %.3f um" $gap $width]
      incr wide
    }
  }
  if {$wide == 0} {
    pass [format "channels from %.3f to %.3f um" [tcl::mathfunc::min {*}[dict values $gaps]] \
      [tcl::mathfunc::max {*}[dict values $gaps]]]
  }
}

# Pins: edge and stretch of their group, on the level's horizontal layer east and west and its
# vertical layer north and south
if {![info exists pin_layers]} {
  set pin_layers {M4 M5}
}
lassign $pin_layers horizontal_layer vertical_layer
set layer_of_edge [list left $horizontal_layer right $horizontal_layer bottom $vertical_layer top $vertical_layer]
set misplaced 0
foreach group $pin_groups {
  lassign $group edge begin end patterns
  set begin [expr $begin]
  set end [expr $end]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        set member 1
      }
    }
    if {!$member || [$bterm getSigType] in {POWER GROUND} || [info exists grouped($name)]} {
      continue
    }
    set grouped($name) 1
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

# Routing layers and grid
# Partitions stop at M5, with their supply pins on the M5 straps. The top adds the M6 and M7 mesh,
# with its supply pins on M7, and joins the partitions' M5 straps from M6.
set top_layer [lindex [split $routing_layers -] 1]
set highest [expr {$partitions eq {} ? "M5" : "M7"}]
if {[string range $top_layer 1 end] > [string range $highest 1 end]} {
  fail "routing layers $routing_layers reach above $highest"
} else {
  pass "routing layers $routing_layers"
}
set supply_boxes {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  set partition_vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [[$wire getTechLayer] getName]
        lappend layers $layer
        dict lappend supply_boxes $layer [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        continue
      }
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
        lappend partition_vias [list [$wire xMin] [$wire yMin]]
      }
    }
  }
  set layers [lsort -unique $layers]
  set pin_layers_found {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers_found [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers_found [lsort -unique $pin_layers_found]
  set supply_pin_layer [expr {$partitions eq {} ? "M5" : "M7"}]
  if {$partitions eq {} && [lsearch -regexp $layers {^M[6-9]$}] >= 0} {
    fail "$name grid uses [join $layers { }]"
  } elseif {$partitions ne {} && ("M6" ni $layers || "M7" ni $layers || [lsearch -regexp $layers {^M[89]$}] >= 0)} {
    fail "$name grid uses [join $layers { }], planned a mesh on M6 and M7"
  } elseif {$supply_pin_layer ni $pin_layers_found || [lindex [lsort $pin_layers_found] end] ne $supply_pin_layer} {
    fail "$name supply pins on [join $pin_layers_found { }], planned up to $supply_pin_layer"
  } else {
    pass "$name grid on [join $layers { }], supply pins on [join $pin_layers_found { }]"
  }
  foreach inst $macros_found {
    if {[[$inst getMaster] getName] in $sram_masters} {
      continue
    }
    set box [$inst getBBox]
    set joined 0
    foreach via $partition_vias {
      lassign $via x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        incr joined
      }
    }
    if {$joined == 0} {
      fail "$name reaches no M5 supply pin of [$inst getName] from M6"
    } else {
      pass "$name joins [$inst getName] by $joined vias from M6 to M5"
    }
  }
}

# Signal pins clear of the supply wires on their layer
set shorted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $supply_boxes $layer]} {
        continue
      }
      foreach supply [dict get $supply_boxes $layer] {
        lassign $supply x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
          incr shorted
          if {$shorted <= 5} {
            puts "  pin [$bterm getName] on $layer overlaps a supply wire"
          }
        }
      }
    }
  }
}
if {$shorted > 0} {
  fail "$shorted signal pins overlap supply wires"
} else {
  pass "signal pins clear of the supply wires"
}

# Regions of the top's logic
if {[info exists logic_regions]} {
  foreach entry $logic_regions {
    lassign $entry path x1 y1 x2 y2
    set x1 [expr {round([expr $x1] * $dbu)}]
    set y1 [expr {round([expr $y1] * $dbu)}]
    set x2 [expr {round([expr $x2] * $dbu)}]
    set y2 [expr {round([expr $y2] * $dbu)}]
    set inside 0
    set outside 0
    foreach inst [$block getInsts] {
      if {![string match "${path}.*" [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
        incr inside
      } else {
        incr outside
      }
    }
    if {$outside > 0 || $inside == 0} {
      fail "$path has $outside of [expr {$inside + $outside}] cells outside its region"
    } else {
      pass "$path: $inside cells in its region"
    }
  }
}

# Sides of the gate column
# Each unit of unit_sides lies wholly on its side of the column, and every signal net that joins
# the two sides is a bridge: a bridge driver in its side's bridge box, whose only load is a bridge
# receiver in the other's. Clock and scan-enable nets, the scan ports' paths and the held bus are
# planned apart and left out, found through any buffers on them.
if {[info exists unit_sides]} {
  set column [[$block findInst u_gate] getBBox]
  set west_edge [$column xMin]
  set east_edge [$column xMax]
  proc cell_side {inst} {
    set box [$inst getBBox]
    if {[$box xMax] <= $::west_edge} {
      return west
    }
    if {[$box xMin] >= $::east_edge} {
      return east
    }
    return column
  }
  set wrong_side 0
  set sided 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach entry $unit_sides {
      lassign $entry side units
      foreach unit $units {
        if {[string match "${unit}.*" [$inst getName]]} {
          incr sided
          if {[cell_side $inst] ne $side} {
            incr wrong_side
            if {$wrong_side <= 5} {
              puts "  [$inst getName] of $unit lies [cell_side $inst], planned $side"
            }
          }
        }
      }
    }
  }
  if {$wrong_side > 0 || $sided == 0} {
    fail "$wrong_side of $sided cells of the sided units lie off their side of the gate column"
  } else {
    pass "$sided cells of the sided units on their side of the gate column"
  }

  # Nets of the clock and scan-enable trees, the scan ports and the bus, through buffers
  proc planned_apart {net} {
    if {[$net getSigType] ne "SIGNAL"} {
      return 1
    }
    set seen {}
    set queue [list $net]
    while {[llength $queue] && [dict size $seen] < 64} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach bterm [$current getBTerms] {
        if {[regexp {^(core_clk|net_clk|scan_)} [$bterm getName]]} {
          return 1
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [regexp {^(CLK|SE|core_clk|scan_en|scan_in)$} $pin]} {
          return 1
        }
        if {[$iterm isOutputSignal] && [regexp {^(scan_out|GCLK)} $pin]} {
          return 1
        }
        if {[regexp {^bus_(driver|repeater)} [$inst getName]]} {
          return 1
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
              lappend queue [$other getNet]
            }
          }
        }
      }
    }
    return 0
  }
  # Bands of the side channels, north and south of the middle channels
  proc bridge_boxes {side} {
    set dbu $::dbu
    set x1 [expr {$side eq "west" ? $::lane_width : $::die_width - $::lane_width - $::side_channel}]
    set north [expr {$::die_height - $::edge_strip - $::lane_height + $::bridge_band_offset}]
    set south [expr {$::edge_strip + $::lane_height - $::bridge_band_offset - $::bridge_band_height}]
    return [lmap y1 [list $north $south] {
      list [expr {$x1 * $dbu}] [expr {$y1 * $dbu}] [expr {($x1 + $::side_channel) * $dbu}] \
        [expr {($y1 + $::bridge_band_height) * $dbu}]
    }]
  }
  proc in_box {inst box} {
    lassign $box x1 y1 x2 y2
    set cell [$inst getBBox]
    return [expr {[$cell xMin] >= $x1 - 1 && [$cell xMax] <= $x2 + 1 && [$cell yMin] >= $y1 - 1 && [$cell yMax] <= $y2 + 1}]
  }
  set bridges 0
  set loose 0
  set misplaced 0
  foreach net [$block getNets] {
    set sides {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        dict set sides [expr {2 * $x < $west_edge + $east_edge ? "west" : "east"}] 1
      } else {
        dict set sides [cell_side $inst] 1
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict set sides [expr {[$box xMax] <= $west_edge ? "west" : ([$box xMin] >= $east_edge ? "east" : "column")}] 1
    }
    if {!([dict exists $sides west] && [dict exists $sides east]) || [planned_apart $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    set receivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend receivers [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match bridge_driver* [[$driver getInst] getName]] || [llength $receivers] != 1 \
        || ![string match bridge_receiver* [[lindex $receivers 0] getName]]} {
      incr loose
      if {$loose <= 5} {
        puts "  net [$net getName] crosses the gate column without a bridge"
      }
      continue
    }
    incr bridges
    set driver [$driver getInst]
    set receiver [lindex $receivers 0]
    set near [cell_side $driver]
    set far [cell_side $receiver]
    set boxed 0
    if {$near ne "column" && $far ne "column"} {
      foreach near_box [bridge_boxes $near] far_box [bridge_boxes $far] {
        if {[in_box $driver $near_box] && [in_box $receiver $far_box]} {
          set boxed 1
        }
      }
    }
    if {!$boxed} {
      incr misplaced
      if {$misplaced <= 5} {
        puts "  bridge [$driver getName] to [$receiver getName] stands outside the bridge boxes"
      }
    }
  }
  if {$loose > 0} {
    fail "$loose nets cross the gate column without a bridge"
  } else {
    pass "every net across the gate column is one of $bridges bridges"
  }
  if {$misplaced > 0} {
    fail "$misplaced of $bridges bridges have a cell outside the bridge boxes"
  } elseif {$bridges > 0} {
    pass "bridge drivers and receivers in one band of their side channels"
  }

  # Held tracks
  # Over the column a bridge is wired on bridge_layers alone. A placed DEF has no wires to judge.
  proc layer_range {range} {
    regexp {^M([0-9])-M([0-9])$} $range -> low high
    set layers {}
    for {set layer $low} {$layer <= $high} {incr layer} {
      lappend layers M$layer
    }
    return $layers
  }
  set handle [open $def_file]
  set in_nets 0
  set in_bridge 0
  set wired 0
  set off_layer 0
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set in_bridge [string match bridge* $name]
      continue
    }
    if {!$in_bridge} {
      continue
    }
    foreach {match layer x1 y1 x2 y2} [regexp -all -inline \
        {(?:ROUTED|NEW) (\S+) (?:\+ \S+ \S+ )?\( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)} $line] {
      if {$x2 eq "*"} {
        set x2 $x1
      }
      incr wired
      if {max($x1, $x2) > $west_edge && min($x1, $x2) < $east_edge && [lsearch -exact [layer_range $bridge_layers] $layer] < 0} {
        incr off_layer
      }
    }
  }
  close $handle
  if {$off_layer > 0} {
    fail "$off_layer bridge wires over the gate column lie off $bridge_layers"
  } elseif {$wired > 0} {
    pass "$wired bridge wires, on $bridge_layers over the gate column"
  } else {
    pass "no bridge wires in $def_file yet"
  }

  # Channel ceilings
  # Cells by their centre, taps and fillers left out, against the area of each window of
  # channel_window um along a channel. The fullest window counts. The ceilings are the plan's for
  # the legal placement, so a level judged from a later stage is measured on its 7_detail.def, whose
  # components are read as text. The tree's and the repairs' cells come later and are not counted.
  set placed_cells {}
  set channel_def $def_file
  if {[file tail $def_file] ni {placed.def 7_detail.def} && ![info exists ::env(CHECK_DEF)]} {
    set channel_def $build_dir/7_detail.def
    if {![file exists $channel_def]} {
      fail "no legal placement $channel_def for the channel ceilings"
    }
    set handle [open $channel_def]
    set in_components 0
    while {[gets $handle line] >= 0} {
      if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
      } elseif {[regexp {^END COMPONENTS} $line]} {
        break
      } elseif {$in_components} {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name master_name status x y]} {
          lappend placed_cells [list $master_name $x $y]
        } elseif {[regexp {^\s*-\s} $line]} {
          fail "unread component line in $channel_def: $line"
        }
      }
    }
    close $handle
    if {[llength $placed_cells] == 0} {
      fail "no components read from $channel_def"
    }
  } else {
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      lappend placed_cells [list [[$inst getMaster] getName] $x $y]
    }
  }
  puts "channel ceilings judged on $channel_def"
  set channels [dict create \
    "west middle channel" [list middle 0 [expr {$edge_strip + $lane_height}] $lane_width [expr {$die_height - $edge_strip - $lane_height}]] \
    "east middle channel" [list middle [expr {$die_width - $lane_width}] [expr {$edge_strip + $lane_height}] $die_width \
      [expr {$die_height - $edge_strip - $lane_height}]] \
    "west side channel" [list side $lane_width 0 [expr {$lane_width + $side_channel}] $die_height] \
    "east side channel" [list side [expr {$die_width - $lane_width - $side_channel}] 0 [expr {$die_width - $lane_width}] $die_height] \
    "north west strip" [list strip 0 [expr {$die_height - $edge_strip}] $lane_width $die_height] \
    "north east strip" [list strip [expr {$die_width - $lane_width}] [expr {$die_height - $edge_strip}] $die_width $die_height] \
    "south west strip" [list strip 0 0 $lane_width $edge_strip] \
    "south east strip" [list strip [expr {$die_width - $lane_width}] 0 $die_width $edge_strip]]
  set used {}
  set db [ord::get_db]
  foreach cell $placed_cells {
    lassign $cell master_name x0 y0
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "no view of $master_name, a cell of $channel_def"
      continue
    }
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} {
      continue
    }
    set x [expr {($x0 + [$master getWidth] / 2.0) / $dbu}]
    set y [expr {($y0 + [$master getHeight] / 2.0) / $dbu}]
    dict for {name channel} $channels {
      lassign $channel kind x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set along [expr {$kind eq "side" ? $y - $y1 : $x - $x1}]
        set key [list $name [expr {int($along / $channel_window)}]]
        if {![dict exists $used $key]} {
          dict set used $key 0.0
        }
        dict set used $key [expr {[dict get $used $key] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  set over 0
  dict for {name channel} $channels {
    lassign $channel kind x1 y1 x2 y2
    set length [expr {$kind eq "side" ? $y2 - $y1 : $x2 - $x1}]
    set breadth [expr {$kind eq "side" ? $x2 - $x1 : $y2 - $y1}]
    set fullest 0.0
    set fullest_at 0
    for {set window 0} {$window * $channel_window < $length - 1e-6} {incr window} {
      set span [expr {min($channel_window, $length - $window * $channel_window)}]
      set area [expr {[dict exists $used [list $name $window]] ? [dict get $used [list $name $window]] : 0.0}]
      set share [expr {$area / ($span * $breadth)}]
      if {$share > $fullest} {
        set fullest $share
        set fullest_at [expr {$window * $channel_window}]
      }
    }
    set ceiling [dict get $channel_ceilings $kind]
    puts [format "  %s: fullest window %.1f%% at %.0f um along it, ceiling %.0f%%" $name [expr {100 * $fullest}] \
      $fullest_at [expr {100 * $ceiling}]]
    if {$fullest > $ceiling} {
      incr over
    }
  }
  if {$over > 0} {
    fail "$over channels over their utilization ceiling"
  } else {
    pass "every channel under its utilization ceiling"
  }
}

# Clock latency budget
# A partition's insertion delay at its tree stage, and the top's register mean and each partition's
# offset from it, against the level's budget. A placement from before the tree has none to judge,
# which is said.
set tree_built [expr {[file tail $def_file] ni {placed.def 7_detail.def}}]
if {!$tree_built && ([info exists clock_insertion_budget] || [info exists top_clock_budget])} {
  puts "not judged: clock latency budget, since $def_file is from before the clock tree"
} elseif {[info exists clock_insertion_budget]} {
  set handle [open $base_dir/insertion.txt]
  set text [read $handle]
  close $handle
  set off 0
  foreach corner {slow fast} {
    if {![regexp -line "^$corner (\[-0-9.\]+)$" $text -> mean]} {
      fail "no $corner insertion delay in $base_dir/insertion.txt"
      incr off
      continue
    }
    set target [dict get $clock_insertion_budget $corner]
    set tolerance [dict get $clock_insertion_tolerance $corner]
    if {abs($mean - $target) > $tolerance} {
      fail [format "insertion delay %.1f ps at the %s corner, budget %.0f +/- %.0f ps" $mean $corner $target $tolerance]
      incr off
    }
  }
  if {$off == 0} {
    pass "insertion delay within its budget at both corners"
  }
}
if {$tree_built && [info exists top_clock_budget]} {
  set handle [open $base_dir/partition_clocks.rpt]
  set lines [split [read $handle] "\n"]
  close $handle
  set means {}
  set off 0
  set rows 0
  foreach line $lines {
    if {[string match "#*" $line] || [llength $line] != 7} {
      continue
    }
    lassign $line inst corner pin insertion flops mean offset
    dict set means $corner $mean
    incr rows
    if {abs($offset) > $partition_offset_limit} {
      fail [format "%s at the %s corner is clocked %.1f ps off the top registers' mean" $inst $corner $offset]
      incr off
    }
  }
  foreach corner {slow fast} {
    if {![dict exists $means $corner]} {
      fail "no $corner rows in $base_dir/partition_clocks.rpt"
      incr off
      continue
    }
    set target [dict get $top_clock_budget $corner]
    set tolerance [dict get $top_clock_tolerance $corner]
    if {abs([dict get $means $corner] - $target) > $tolerance} {
      fail [format "top registers at %.1f ps at the %s corner, budget %.0f +/- %.0f ps" [dict get $means $corner] \
        $corner $target $tolerance]
      incr off
    }
  }
  if {$off == 0} {
    pass "top registers and $rows partition clocks within the latency budget"
  }
}

# Scan chains
# Every scan flop in exactly one chain, at most 1000 flops and one clock a chain, joined QN to SI from
# the chain's scan_in to its scan_out, and no chain ending on a synchronizer's first stage.
set chains {}
set handle [open $base_dir/chains.txt]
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
  puts "check_floorplan $label: $failures failed"
  exit 1
}
puts "check_floorplan $label: all passed"
