# Kit, libraries and stage files shared by every layout stage

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set_thread_count $::env(PNR_THREADS)

# The slow corner, unless an abstract's session asks for another
set corner slow
if {[info exists ::env(LAYOUT_CORNER)]} {
  set corner $::env(LAYOUT_CORNER)
}
set corner_tag [dict get {slow SS fast FF typical TT} $corner]

# The 2025 release of the fast SIMPLE library has XOR cells without arcs, so only the 2021 and 2022
# files are read.
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_2\[12\]*.lib*]]
}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}

source $flow_dir/$level.tcl

# Options that OpenROAD's own commands lack come from the router's hooks, if it has any. Without
# them, estimates keep the platform's wire values, a built tree is left as it is, and no net is
# held to a layer range.
proc tree_limits {slew skew} {
  return {}
}
proc estimate_from_rules {rules} {
}
proc even_out_clock_tree {skew} {
}
proc hold_net_layers {layers nets} {
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc read_libraries {} {
  foreach lib $::libs {
    read_liberty $lib
  }
  foreach master $::sram_masters {
    read_liberty $::platform_dir/lib/NLDM/$master.lib
  }
  foreach partition $::partitions {
    read_liberty $::build_dir/../$partition/abstract/$partition.$::corner.lib
  }

  # Fractional drives as in the platform, and no cell that the scan swap or the clock gating owns
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
}

proc read_physical {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::sram_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
  foreach partition $::partitions {
    read_lef $::build_dir/../$partition/abstract/$partition.lef
  }
}

# Strict object queries
# While the SDC is read, a pattern that matches nothing stops the stage, because such a constraint
# silently drops its paths. Each pattern of a query is tried alone, so one dead name among live ones
# is found too. Queries written with -quiet are left alone.
proc strict_query {query args} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string index $word 0] eq "-"} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  set found [loose_$query {*}$args]
  if {"-quiet" in $options || "-of_objects" in $options} {
    return $found
  }
  foreach pattern $patterns {
    if {[llength [loose_$query {*}$options $pattern]] == 0} {
      error "constraint matches nothing: $query $pattern"
    }
  }
  return $found
}

proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    interp alias {} ::$query {} strict_query $query
  }
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  foreach query $queries {
    interp alias {} ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
  source $::platform_dir/setRC.tcl
}

proc load_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Obstructions of an abstract trimmed to its outline
# The abstract writer bloats the M5 obstruction 0.023 um past the north and south edges, over the
# pins there. The top could then reach those pins only by a via from M6, and the vias of pins
# 0.1 um apart collided (10,047 router markers at the lanes' edges).
proc trim_obstructions {lef} {
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "$lef has no SIZE"
  }
  set lines {}
  set in_obstruction 0
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*RECT\s+)([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)(.*)$} $line \
        -> head x1 y1 x2 y2 tail]} {
      set line [format "%s%g %g %g %g%s" $head [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
        [expr {min($x2, $width)}] [expr {min($y2, $height)}] $tail]
    }
    lappend lines $line
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $lines \n]
  close $handle
}
