# ECO round on a level's routed base: hold and transition repair under the eco constraints

set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../flow/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/route_common.tcl
set base_dir $::env(BASE_DIR)

# Base database and its parasitics
# The port budgets count from the mean clock arrival, so the constraints are read after the SPEF.
set ::DESIGN_REVISION eco
set ::clock_tree_built 1
read_physical
read_libraries_by_corner
read_db $base_dir/11_final.odb

# Parasitics of a written layout
# A level that sets eco_open_extraction has each layout extracted by OpenROAD's extractor, which
# sign-off runs, in place of the router's. The two part on long wires. The router's cuts every
# wire into pieces of at most 50 ohms, while OpenROAD's keeps a straight wire whole and puts its
# coupling on one node, so on the top's M7 bus it read bus_half508 at 91.0 ps where the router's
# read 74.2 ps.
if {![info exists eco_open_extraction]} {
  set eco_open_extraction 0
}

proc open_extraction {def spef} {
  set lefs [list $::platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::sram_masters {
    lappend lefs $::platform_dir/lef/$master.lef
  }
  foreach partition $::partitions {
    lappend lefs $::build_dir/../$partition/abstract/$partition.lef
  }
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACTION_RULES) $::platform_dir/rcx_patterns.rules
  set ::env(PLATFORM_DIR) $::platform_dir
  set log [file rootname $spef]_extraction.log
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit $::eco_dir/extract.tcl >& $log}]
      || ![file exists $spef]} {
    error "extraction of $def failed, see $log"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::extracted 1
}

if {$eco_open_extraction} {
  open_extraction $base_dir/final.def $build_dir/base.spef
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $base_dir/final.spef
  }
}
read_constraints
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]

# Scan enable
# scan_en is constant in both modes, so the timer gives its tree no edges, but sign-off judges the
# tree's transitions all the same (three lane pins at 92 to 98 ps). Its case is lifted for every
# transition count and repair, and the tree, which the flow holds, is released for the repair.
set scan_enable_free 0
proc free_scan_enable {} {
  set ::scan_enable_free 1
  unset_case_analysis [get_ports scan_en]
  lassign [scan_enable_sinks] port_net sinks cells
  foreach inst $cells {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}

proc hold_scan_enable {} {
  set ::scan_enable_free 0
  lassign [scan_enable_sinks] port_net sinks cells
  foreach inst $cells {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
  read_constraints
}

# Figures of a state: setup at SS, hold at both corners, transition misses
proc eco_figures {label} {
  set figures [dict create \
    setup_wns [worst_slack -max -corner slow] \
    setup_tns [total_negative_slack -max -corner slow] \
    hold_fast [worst_slack -min -corner fast] \
    hold_slow [worst_slack -min -corner slow]]
  free_scan_enable
  foreach {check key} {-max_slew slew -max_capacitance cap} {
    with_output_to_variable violations {
      report_check_types $check -violators
    }
    dict set figures ${key}_pins [regexp -all -line {\(VIOLATED\)\s*$} $violations]
  }
  with_output_to_variable worst {
    report_check_types -max_slew
  }
  regexp -line {^\S+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $worst -> slew
  dict set figures slew_worst $slew
  hold_scan_enable
  puts [format "eco %s: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps FF %.1f ps SS,\
    worst transition %.1f ps, %d pins over its limit and %d over the load limit" $label \
    [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_fast] \
    [dict get $figures hold_slow] $slew [dict get $figures slew_pins] [dict get $figures cap_pins]]
  return $figures
}
set before_figures [eco_figures before]

# Cell states
# Every instance's master, place and orientation, fill aside, to find what a round changed.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} {
      dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $states
}

# Base state
# Taps and macros are left out of the count that the change allowance is measured against.
set before [cell_states]
set base_count 0
dict for {name state} $before {
  if {![string match TAPCELL* [lindex $state 0]] && ![[[$block findInst $name] getMaster] isBlock]} {
    incr base_count
  }
}
set allowed [expr {int($eco_change_share * $base_count / 100.0)}]
puts "eco: $base_count base cells, $allowed may change"

# Frozen clock network
# The tree's nets and the buffers and gates that drive them stay as built. Registers and clock
# gates cannot be resized anyway, since their masters are dont_use.
set clock_cells {}
foreach net [clock_nets] {
  $net setDoNotTouch 1
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    [$driver getInst] setDoNotTouch 1
    lappend clock_cells [$driver getInst]
  }
}

# A faster threshold voltage of the same cell has the same footprint and pins, so it needs no
# place and no new wire, and it is tried before a larger size.
proc faster_master {master} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} [$master getName] -> base vt]} {
    return ""
  }
  set faster [[ord::get_db] findMaster $base[dict get {R L L SL} $vt]]
  return [expr {$faster eq "NULL" ? "" : $faster}]
}

# Nets with a pin over the aim, found under a limit lowered for the query and read back after it
proc failing_nets {aim} {
  set_max_transition $aim [current_design]
  with_output_to_variable violations {
    report_check_types -max_slew -max_capacitance -violators
  }
  read_constraints
  if {$::scan_enable_free} {
    unset_case_analysis [get_ports scan_en]
  }
  set nets {}
  foreach line [split $violations \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      set object [get_pins -quiet $pin]
      if {$object eq ""} {
        set object [get_ports -quiet $pin]
      }
      if {$object ne ""} {
        set net [sta::sta_to_db_net [get_nets -of_objects $object]]
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Drivers of the nets over the aim take the next faster threshold voltage, up to twice, where the
# driver is a plain cell and not on the clock tree. This costs no place and no reroute, so it goes
# before any repair that adds or grows cells.
proc faster_drivers {aim} {
  set clock_names {}
  foreach net [clock_nets] {
    dict set clock_names [$net getName] 1
  }
  set swapped 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set changed 0
    foreach net [failing_nets $aim] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [dict exists $clock_names [$net getName]]} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        continue
      }
      set faster [faster_master $master]
      if {$faster ne ""} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $faster
        $inst setDoNotTouch $held
        incr changed
      }
    }
    incr swapped $changed
    if {$changed == 0} {
      break
    }
  }
  puts "eco: $swapped drivers of nets over [format %.1f $aim] ps given a faster threshold voltage"
}

# Same state but for the threshold voltage of the master
proc vt_only {before after} {
  set pattern {_ASAP7_75t_(R|L|SL)$}
  return [expr {[lrange $before 1 end] eq [lrange $after 1 end]
    && [regsub $pattern [lindex $before 0] {}] eq [regsub $pattern [lindex $after 0] {}]}]
}

# Later rounds repair only the nets that extraction still finds over a limit, with a wider margin.
# The router reroutes some untouched neighbours of each change, and in the lane's crowded strip those
# detours took nets from 85 to 115 ps, so a whole repair at the first margin kept finding new ones.
# Every other signal net is held for the call.
proc repair_failing_nets {margin} {
  set failing {}
  foreach check {-max_slew -max_capacitance} {
    with_output_to_variable violations {
      report_check_types $check -violators
    }
    foreach line [split $violations \n] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
          continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $object]]
        dict set failing [$net getName] $net
      }
    }
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $failing [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "eco: [dict size $failing] nets over a limit repaired with $margin% margin"
  repair_design -slew_margin $margin -cap_margin $margin
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Rounds
# The repairs time new wires by estimate, and the routed ones can come out longer, so each round
# ends with extraction and the next one repairs what that shows, up to eco_rounds.
lassign [split $routing_layers -] bottom_layer top_layer
for {set round 1} {1} {incr round} {
  set start [cell_states]
  remove_fillers
  global_route -start_incremental

  # Transition first, with a margin under the limit for the extraction to come, then hold with its
  # own margin. Hold repair keeps setup slack, and neither step may rebuild logic or move cells.
  # Hold repair pads every end near the margin unless told otherwise, which took 583 buffers for
  # one end short by 0.2 ps on the lane, so it is held to the ends that miss.
  if {[info procs eco_level_repairs] ne ""} {
    eco_level_repairs
  }
  if {$eco_design_repair} {
    free_scan_enable
    faster_drivers [expr {90.0 * (1.0 - $eco_slew_margin / 100.0)}]
    if {$round == 1} {
      repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    } else {
      repair_failing_nets $eco_late_margin
    }
    hold_scan_enable
  }
  # Setup that the last round's routes lost is won back on the failing paths, by sizing in place.
  # On the lane of release 1.1 the first round's transition buffers on the reset fan-out into a
  # tree's operands took setup from +48.0 to -4.8 ps once routed.
  if {[worst_slack -max -corner slow] < min(0.0, [dict get $before_figures setup_wns])} {
    repair_setup_in_place
  }

  # The hold repair makes room for its buffers by moving neighbours, dont_touch or not, and it
  # moved a top clock buffer by 0.43 um, which the frozen tree forbids. The tree's cells are locked
  # for it.
  set placed_clock_cells {}
  foreach inst $clock_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed_clock_cells $inst
    }
  }
  set hold_start [instance_names]
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_pin_swap -skip_gate_cloning \
    -skip_cell_moves -skip_last_gasp -max_buffer_percent $eco_change_share
  record_hold_cells eco $hold_start
  foreach inst $placed_clock_cells {
    $inst setPlacementStatus PLACED
  }

  # Legal places for new and resized cells only
  # Every other cell, one with only a faster threshold voltage too, is locked while the legalizer
  # runs, so the placement around it holds. A fixed cell that was resized may move as far as it must.
  set locked {}
  set freed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      continue
    }
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set resized [expr {![vt_only [dict get $start $name] $state]}]
    if {[$inst getPlacementStatus] eq "PLACED" && !$resized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[$inst getPlacementStatus] eq "FIRM" && $resized && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      lappend freed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $freed {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose

  # Routes of the nets on cells that this round changed
  # Their old wires are taken off, so the router lays them anew from the incremental global routes.
  # A cell that only changed its threshold voltage keeps its wires, since its pins are the same.
  set touched {}
  dict for {name state} [cell_states] {
    if {[dict exists $start $name] && [vt_only [dict get $start $name] $state]} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $round: [dict size $touched] nets to route again"
  # Overflow left by the incremental route is accepted, since the adjusted capacity that it counts
  # still leaves free tracks on every such edge, which the detailed router uses.
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/congestion.rpt
  detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
  set violations [route_violations $build_dir/route_drc.rpt]
  puts "eco round $round detailed route: $violations violations"

  # Fill, and the files before extraction, which drops the router's patches
  filler_placement $fill_cells
  global_connect
  write_db $build_dir/eco.odb
  write_def $build_dir/eco.def
  write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $build_dir/eco.v

  if {$eco_open_extraction} {
    open_extraction $build_dir/eco.def $build_dir/eco.spef
  } else {
    read_corner_parasitics $build_dir/eco.spef
  }
  set after_figures [eco_figures "round $round"]
  free_scan_enable
  report_check_types -max_slew -max_capacitance -violators > $build_dir/eco_electrical_$round.rpt
  hold_scan_enable
  if {$round >= $eco_rounds || ([dict get $after_figures slew_pins] == 0 \
      && [dict get $after_figures cap_pins] == 0 && [dict get $after_figures hold_fast] >= 0 \
      && [dict get $after_figures hold_slow] >= 0 \
      && [dict get $after_figures setup_wns] >= min(0.0, [dict get $before_figures setup_wns]))} {
    break
  }
}

# Checks of the last round
check_placement -verbose
check_macros
check_supplies

# Changes against the base
set added {}
set resized {}
set moved {}
dict for {name state} [cell_states] {
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  set base_state [dict get $before $name]
  if {[lindex $base_state 0] ne [lindex $state 0]} {
    lappend resized $name
  }
  if {[lrange $base_state 1 end] ne [lrange $state 1 end]} {
    lappend moved $name
  }
}
set changed [expr {[llength $added] + [llength $resized] + [llength $moved]}]
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, $changed of $allowed allowed"
set handle [open $build_dir/eco_cells.txt w]
foreach {kind names} [list added $added resized $resized moved $moved] {
  foreach name $names {
    puts $handle "$kind $name"
  }
}
close $handle

# Figures and reports
set handle [open $build_dir/eco_figures.txt w]
puts $handle "base_cells $base_count\nallowed $allowed\nrounds $round"
puts $handle "cells_added [llength $added]\ncells_resized [llength $resized]\ncells_moved [llength $moved]"
puts $handle "route_violations $violations"
foreach {label figures} [list before $before_figures after $after_figures] {
  dict for {name value} $figures {
    puts $handle [format "%s_%s %.1f" $label $name $value]
  }
}
close $handle
file copy -force $build_dir/eco_electrical_$round.rpt $build_dir/eco_electrical.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/eco_timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $build_dir/eco_timing.rpt

# The ECO stands only within its allowance, with a clean route, hold met and setup no worse where it
# was met. Pins still over the transition limit stop it too, unless the level sets
# eco_transition_misses_left: its files are then written with those pins listed in
# eco_transition_misses.rpt, and sign-off judges them.
set misses [expr {[dict get $after_figures slew_pins] + [dict get $after_figures cap_pins]}]
file delete -force $build_dir/eco_transition_misses.rpt
if {$changed > $allowed} {
  error "the ECO changes $changed cells, over the $allowed allowed"
}
if {$violations > 0} {
  error "$violations routing violations are left"
}
if {$misses > 0 && !([info exists eco_transition_misses_left] && $eco_transition_misses_left)} {
  error "[dict get $after_figures slew_pins] pins are still over the transition limit after $round rounds"
}
if {$misses > 0} {
  file copy -force $build_dir/eco_electrical.rpt $build_dir/eco_transition_misses.rpt
  puts "eco: [dict get $after_figures slew_pins] pins over the transition limit and\
    [dict get $after_figures cap_pins] over the load limit are left after $round rounds,\
    listed in eco_transition_misses.rpt"
}
if {[dict get $after_figures hold_fast] < 0 || [dict get $after_figures hold_slow] < 0} {
  error "hold still misses after $round rounds"
}
if {[dict get $after_figures setup_wns] < min(0.0, [dict get $before_figures setup_wns])} {
  error "the ECO cost setup: WNS [format %.1f [dict get $after_figures setup_wns]] ps at SS"
}
foreach {kind name} {odb 11_final.odb def final.def v final.v spef final.spef} {
  file rename -force $build_dir/eco.$kind $build_dir/$name
}
