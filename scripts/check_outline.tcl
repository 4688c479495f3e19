# Outline, channels and starting utilization against the specification
# BUILD holds the levels. The top's latest DEF gives the die and the partitions' places, and each
# partition's floorplan log its starting utilization. REVISION=eco judges the outline and channels
# of the ECO's final DEF under BUILD/eco.

set build $::env(BUILD)
set revision base
if {[info exists ::env(REVISION)]} {
  set revision $::env(REVISION)
}
set label [expr {$revision eq "base" ? "engine" : "engine $revision"}]
set layout [expr {$revision eq "base" ? $build : "$build/$revision"}]
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set aspect_target 1.25
set aspect_tolerance 0.005
set channel_limit 12.0
set utilization_target 52.0
set utilization_tolerance 1.0
set failures 0
proc result {verdict text} {
  puts "$verdict $text"
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

# Partitions at the floorplan
# The log's cell area is the synthesized netlist's, over the core less the SRAMs. An ECO starts from
# the base's floorplan, so its starting utilization is the base's.
foreach level [expr {$revision eq "base" ? {lane gate} : {}}] {
  set log $build/$level/floorplan.log
  if {![file exists $log]} {
    result FAIL "utilization $level: no $log"
    continue
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp {outline ([0-9.]+) x ([0-9.]+) um, cells ([0-9.]+) um2, macros ([0-9.]+) um2} $text -> \
      width height cells macros]} {
    result FAIL "utilization $level: no outline line in $log"
    continue
  }
  set utilization [expr {100.0 * $cells / ($width * $height - $macros)}]
  set figures [format "%.1f%% at the floorplan (%.1f x %.1f um), target %.0f%% +- %.0f" $utilization $width $height \
    $utilization_target $utilization_tolerance]
  result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance ? "PASS" : "FAIL"}] \
    "utilization $level: $figures"
}
if {$revision ne "base"} {
  puts "note: utilization at the floorplan is the base's, which the base's check judges"
}

# Top outline and channels
set def ""
foreach stage [expr {$revision eq "base" ? {final 8_cts 7_detail placed 1_floorplan} : {final}}] {
  if {[file exists $layout/engine/$stage.def]} {
    set def $layout/engine/$stage.def
    break
  }
}
if {$def eq ""} {
  result FAIL "outline $label: no DEF in $layout/engine"
  exit 1
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform_dir/lef/$master.lef
}
foreach level {lane gate} {
  read_lef $layout/$level/abstract/$level.lef
}
read_def $def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set aspect [expr {$die_width / $die_height}]
set figures [format "%.3f x %.3f um, %.4f:1 east-west, target %.2f:1 from %s" $die_width $die_height $aspect \
  $aspect_target [file tail $def]]
result [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target ? "PASS" : "FAIL"}] "outline $label: $figures"

# A channel is the free strip between two facing partitions, or between a partition and the die
# edge, with no other partition in it.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in {lstm_lane lstm_gate}} {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
if {[llength $boxes] != 5} {
  result FAIL "channels $label: [llength $boxes] partitions placed, 5 planned"
  exit 1
}
lappend boxes [list west -1e9 -1e9 0 1e9] [list east $die_width -1e9 1e9 1e9] \
  [list south -1e9 -1e9 1e9 0] [list north -1e9 $die_height 1e9 1e9]

proc overlaps {low1 high1 low2 high2} {
  return [expr {$low1 < $high2 - 1e-3 && $low2 < $high1 - 1e-3}]
}

set widest 0.0
set widest_name ""
set channels 0
foreach first [lrange $boxes 0 4] {
  lassign $first name x0 y0 x1 y1
  foreach second $boxes {
    lassign $second other u0 v0 u1 v1
    if {$other eq $name} {
      continue
    }

    # East neighbour or edge: facing in y, to the right, nothing in between
    if {[overlaps $y0 $y1 $v0 $v1] && $u0 >= $x1 - 1e-3} {
      set gap [expr {$u0 - $x1}]
      set strip [list $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
    } elseif {[overlaps $x0 $x1 $u0 $u1] && $v0 >= $y1 - 1e-3} {
      set gap [expr {$v0 - $y1}]
      set strip [list [expr {max($x0, $u0)}] $y1 [expr {min($x1, $u1)}] $v0]
    } else {
      continue
    }
    if {$gap < 1e-3} {
      continue
    }
    lassign $strip s0 t0 s1 t1
    set blocked 0
    foreach third $boxes {
      lassign $third any a0 b0 a1 b1
      if {$any ni [list $name $other] && [overlaps $s0 $s1 $a0 $a1] && [overlaps $t0 $t1 $b0 $b1]} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    incr channels
    puts [format "  channel %s to %s: %.3f um" $name $other $gap]
    if {$gap > $widest} {
      set widest $gap
      set widest_name "$name to $other"
    }
  }
}
# A partition's south and west sides face the die edge too
foreach box [lrange $boxes 0 4] {
  lassign $box name x0 y0 x1 y1
  foreach {edge gap} [list west $x0 south $y0] {
    if {$gap < 1e-3} {
      continue
    }
    set clear 1
    foreach other [lrange $boxes 0 4] {
      lassign $other any a0 b0 a1 b1
      if {$any eq $name} {
        continue
      }
      if {$edge eq "west" && [overlaps $y0 $y1 $b0 $b1] && $a1 <= $x0 + 1e-3} {
        set clear 0
      }
      if {$edge eq "south" && [overlaps $x0 $x1 $a0 $a1] && $b1 <= $y0 + 1e-3} {
        set clear 0
      }
    }
    if {$clear} {
      incr channels
      puts [format "  channel %s to %s: %.3f um" $name $edge $gap]
      if {$gap > $widest} {
        set widest $gap
        set widest_name "$name to $edge"
      }
    }
  }
}
set figures [format "%d channels, widest %.3f um (%s), limit %.0f um" $channels $widest $widest_name $channel_limit]
result [expr {$widest <= $channel_limit ? "PASS" : "FAIL"}] "channels $label: $figures"

if {$failures > 0} {
  exit 1
}
