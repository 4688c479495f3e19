# Outline, rows, tracks, macros and taps

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# Measured areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# Width and height are whole multiples of eight sites and eight rows, so every macro edge and pin row
# lands on a site, a row and an M4 track.
set site_width 0.054
set row_height 0.27
if {[info exists outline]} {
  lassign $outline core_width core_height
} else {
  set core_area [expr {$macro_area + $cell_area / $utilization}]
  if {[info exists height_rule]} {
    set core_height [expr $height_rule]
    set core_width [expr {$core_area / $core_height}]
  } else {
    # The height goes to the nearest group of eight rows and the width takes up the rest of the
    # area, since rounding both up lost 2.4 points of utilization on the lane.
    set core_height [expr {sqrt($core_area * $aspect)}]
    set core_height [expr {max(1, round($core_height / (8 * $row_height))) * 8 * $row_height}]
    set core_width [expr {$core_area / $core_height}]
  }
  if {[info exists least_height] && $core_height < [expr $least_height]} {
    set core_height [expr $least_height]
    set core_width [expr {$core_area / $core_height}]
  }
}
set core_width [expr {ceil($core_width / (8 * $site_width)) * 8 * $site_width}]
set core_height [expr {ceil($core_height / (8 * $row_height)) * 8 * $row_height}]
puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2" $core_width $core_height $cell_area $macro_area]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Macros
foreach entry $macros {
  lassign $entry path master orientation x_expression y_expression
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*${path}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $path ($master): [llength $found] instances match"
  }
  set inst [lindex $found 0]
  set x [expr {floor([expr $x_expression] / $site_width + 1e-6) * $site_width}]
  set y [expr {floor([expr $y_expression] / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Room for hold buffers
# A soft blockage along each SRAM's pin edge keeps the global placer's logic away, and the legalizer
# may still put repair buffers there, next to the pins that need them.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set reach [expr {round(($macro_halo + $pin_room) * $dbu)}]
  if {[$inst getOrient] in {R0 MX}} {
    set x1 [expr {[$box xMin] - $reach}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $reach}]
  }
  set x1 [expr {max($x1, 0)}]
  set x2 [expr {min($x2, round($core_width * $dbu))}]
  if {$x2 > $x1} {
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setSoft
  }
}

# Logic regions
# A level may hold groups of its logic in boxes of the core. A group takes the instances whose names
# match its regular expressions, and then the cells that feed only the D pins of its registers, since the cells
# of a datapath have no names of their own after synthesis.
proc join_register_cones {group} {
  set queue {}
  foreach inst [$group getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend queue [$inst findITerm D]
    }
  }
  set joined 0
  while {[llength $queue]} {
    set iterm [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set own 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} {
          set own 0
        }
      }
      if {[llength [[$output getNet] getBTerms]] > 0} {
        set own 0
      }
    }
    if {!$own} {
      continue
    }
    $group addInst $inst
    incr joined
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend queue $input
      }
    }
  }
  return $joined
}

if {[info exists placement_regions]} {
  foreach entry $placement_regions {
    lassign $entry name patterns x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round([expr $x1] * $dbu)}] [expr {round([expr $y1] * $dbu)}] \
      [expr {round([expr $x2] * $dbu)}] [expr {round([expr $y2] * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[regexp -- $pattern [$inst getName]]} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    if {$members == 0} {
      error "region $name holds no instance"
    }
    puts "region $name: $members instances and [join_register_cones $group] cells of their logic"
  }
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo


check_macros
save_stage 1_floorplan
