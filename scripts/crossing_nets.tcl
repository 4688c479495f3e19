# Nets that cross vertical cut lines of a placed level, counted by the logic they join

source [file dirname [file normalize [info script]]]/../flow/common.tcl
read_physical
read_libraries
read_db $::build_dir/$::env(STAGE).odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cut_lines $::env(CUT_LINES)
set listed [expr {[info exists ::env(LISTED)] ? $::env(LISTED) : 12}]

# Groups
# Registers, clock gates and macros are named by their RTL path. A net's group on either side is
# the set of register groups its logic starts from or ends at.
proc group_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(g_tree\[\d\]\.u_(tree|affine))} $name -> group]} {
    return $group
  }
  if {[regexp {^(u_hidden|u_sequencer|u_weight_.|u_scale)} $name -> group]} {
    return $group
  }
  regsub {\$.*$} $name {} name
  regsub {(\[\d+\])+$} $name {} name
  regsub {\.u_icg$} $name {} name
  return $name
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The logic that drives a net, behind any buffers and inverters that repair added
proc logic_driver {net} {
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [list port [[lindex $ports 0] getName]] : [list none {}]}]
    }
    set inst [$output getInst]
    if {![is_repeater $inst]} {
      return [list inst $inst]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc pin_names {iterms} {
  return [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
}

proc sources {kind object} {
  if {$kind ne "inst"} {
    return "port:[group_of $object]"
  }
  set master [$object getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    return [group_of [$object getName]]
  }
  set inputs [lsearch -all -inline -not [lmap iterm [$object getITerms] \
    {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : ""}}] {}]
  set groups {}
  foreach start [get_fanin -to [pin_names $inputs] -startpoints_only -flat] {
    dict incr groups [group_of [regsub {/[^/]+$} [get_full_name $start] {}]]
  }
  return [join [lsort [dict keys $groups]] +]
}

proc sinks {net} {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] \
    {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  set groups {}
  if {[llength $loads]} {
    foreach end [get_fanout -from [pin_names $loads] -endpoints_only -flat] {
      dict incr groups [group_of [regsub {/[^/]+$} [get_full_name $end] {}]]
    }
  }
  return [join [lsort [dict keys $groups]] +]
}

# Count
# A net crosses a line when it has pins more than 2 um on both sides of it.
set margin [expr {round(2.0 * $dbu)}]
set counts {}
foreach line $cut_lines {
  dict set counts $line {}
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs [lmap iterm [$net getITerms] {lindex [$iterm getAvgXY] 1}]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set crossed {}
  foreach line $cut_lines {
    set x [expr {round($line * $dbu)}]
    if {$west < $x - $margin && $east > $x + $margin} {
      lappend crossed $line
    }
  }
  if {![llength $crossed]} {
    continue
  }
  set key "[sources {*}[logic_driver $net]] -> [sinks $net]"
  foreach line $crossed {
    dict with counts {
      dict incr $line $key
    }
  }
}

foreach line $cut_lines {
  set total [tcl::mathfunc::round [::tcl::mathop::+ 0 {*}[dict values [dict get $counts $line]]]]
  puts "x = $line um: $total nets"
  foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing [dict get $counts $line]] 0 [expr {2 * $listed - 1}]] {
    puts [format "  %5d  %s" $count $key]
  }
}
