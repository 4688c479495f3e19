# What a revision's constraints break on a routed level: hold and transition misses by place

# LEVEL names the level, WORK holds each level's netlist and parasitics as NAME.v and NAME.spef
# (the top's partitions too), and REVISION picks the constraints' revision. Hold endpoints and
# transition pins are counted per partition copy, with SRAM inputs apart.
set level $::env(LEVEL)
set work $::env(WORK)
set ::DESIGN_REVISION $::env(REVISION)
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 3.0}]
set platform_dir /opt/orfs/flow/platforms/asap7
set tops {lane lstm_lane gate lstm_gate engine lstm_engine}
set copies {lane {u_lane0 u_lane1 u_lane2 u_lane3} gate {u_gate}}
set partitions [expr {$level eq "engine" ? {lane gate} : {}}]

# Libraries by corner
foreach {corner tag} {slow SS fast FF} {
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
  foreach corner {slow fast} {
    lappend libraries($corner) $platform_dir/lib/NLDM/$master.lib
  }
}

# Netlists and scenes
foreach name [concat $partitions $level] {
  read_verilog $work/$name.v
}
link_design [dict get $tops $level]
foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
  }
}

# Parasitics, then constraints
read_spef $work/$level.spef
foreach partition $partitions {
  foreach instance [dict get $copies $partition] {
    read_spef -path $instance $work/$partition.spef
  }
}
set ::clock_tree_built 1
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_sdc -mode $mode constraints/$level.sdc
}

# Where a pin lies: a partition copy, or the level's own logic
proc place_of {pin} {
  if {[regexp {^(u_lane[0-3]|u_gate)/} $pin -> copy]} {
    return $copy
  }
  return own
}

proc is_sram_pin {pin} {
  set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
  return [expr {$cell ne "" && [string match fakeram* [get_property $cell ref_name]]}]
}

set out [open $work/eco_measure_$level.txt w]
puts $out "# revision $::DESIGN_REVISION, hold margin $margin ps"

# Setup at the slow corner, for the record
set setup [worst_slack -max -scene func_slow]
set setup_total [total_negative_slack -max -scene func_slow]
puts $out [format "setup func_slow WNS %.1f ps TNS %.1f ps" $setup $setup_total]

# Hold endpoints below zero and below the margin, by scene, place and kind
foreach scene {func_fast func_slow shift_fast shift_slow} {
  set failing {}
  set near {}
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
      -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set kind [expr {[is_sram_pin $pin] ? "sram" : "other"}]
    set key "[place_of $pin] $kind"
    dict incr near $key
    if {$slack < 0} {
      dict incr failing $key
      puts $out [format "hold_miss %s %s %.1f %s" $scene $kind $slack $pin]
    }
  }
  set worst [worst_slack -min -scene $scene]
  set total [total_negative_slack -min -scene $scene]
  puts $out [format "hold %s WNS %.1f ps TNS %.1f ps" $scene $worst $total]
  foreach key [lsort [dict keys $near]] {
    set count [expr {[dict exists $failing $key] ? [dict get $failing $key] : 0}]
    puts $out [format "hold_count %s %s below_zero %d below_margin %d" $scene $key $count [dict get $near $key]]
  }
}

# Transition over the limit, by place, with the nets that carry it
# scan_en is constant in both modes, so its case is lifted to give the scan enable tree its edges,
# which sign-off judges too.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
foreach scene {func_slow shift_slow} {
  with_output_to_variable violations {
    report_check_types -max_slew -violators -scenes $scene
  }
  set pins {}
  set nets {}
  foreach line [split $violations \n] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      continue
    }
    set object [get_pins -quiet $pin]
    set net [expr {$object eq "" ? $pin : [get_full_name [get_nets -of_objects $object]]}]
    set place [place_of $pin]
    dict incr pins $place
    if {![dict exists $nets $net]} {
      dict set nets $net [list $place $slew]
      puts $out [format "slew_net %s %s %.1f %s" $scene $place [expr {$slew * 1.0}] $net]
    }
  }
  foreach place [lsort [dict keys $pins]] {
    set net_count [llength [lsearch -all -index 0 [dict values $nets] $place]]
    puts $out "slew_count $scene $place pins [dict get $pins $place] nets $net_count"
  }
}
close $out
puts "eco measure: $work/eco_measure_$level.txt"
