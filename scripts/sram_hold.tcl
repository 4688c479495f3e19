# SRAM clock lead and SRAM-input hold of a routed partition at FF, with 5 and 10 ps of hold uncertainty
# The eco revision's constraints already hold 10 ps, so it is judged at 10 ps alone.

set level $::env(LEVEL)
set revision base
if {[info exists ::env(DESIGN_REVISION)]} {
  set revision $::env(DESIGN_REVISION)
}
set label [expr {$revision eq "base" ? $level : "$level $revision"}]
set uncertainties [dict get {base {5 10} eco {10}} $revision]
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set_thread_count $::env(PNR_THREADS)
set least_lead 20.0
set failures 0
proc result {verdict text} {
  puts "$verdict $text"
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

# Fast corner only
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_verilog $::env(NETLIST)
link_design [dict get {lane lstm_lane gate lstm_gate} $level]

# Parasitics before the constraints, since the port budgets take their reference register from the
# clock arrivals present when the SDC is read
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

proc rise_arrival {pin} {
  with_output_to_variable text {
    report_arrival -digits 3 $pin
  }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Earliest register that launches into an SRAM's inputs
proc launch_arrival {sram} {
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set inputs [lsearch -all -inline -not -glob [lmap pin $inputs {get_full_name $pin}] */clk]
  set earliest ""
  foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
    if {![get_property $start is_register_clock]} {
      continue
    }
    set arrival [rise_arrival $start]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}

proc worst_hold {pins} {
  set path [lindex [find_timing_paths -path_delay min -to $pins] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# Pin classes
set classes {address addr_in* data wd_in* enable {ce_in we_in}}
set srams [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {get_full_name $cell}]]
if {[llength $srams] == 0} {
  result FAIL "sram $label: no SRAM found"
}

# Lead and hold with the SDC's uncertainty, then with 10 ps
set figures {}
foreach uncertainty $uncertainties {
  if {$uncertainty != [lindex $uncertainties 0]} {
    set_clock_uncertainty -hold $uncertainty [get_clocks core_clk]
  }
  foreach sram $srams {
    set cell [get_cells $sram]
    if {$uncertainty == [lindex $uncertainties 0]} {
      set launch [launch_arrival $cell]
      set clock_pin [rise_arrival [get_pins $sram/clk]]
      dict set figures $sram lead [list $launch $clock_pin [expr {$launch - $clock_pin}]]
    }
    foreach {class patterns} $classes {
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $sram/$pattern]
      }
      set slack [expr {[llength $pins] ? [worst_hold $pins] : ""}]
      if {$slack eq ""} {
        result FAIL "sram $label $sram: no hold check at its $class pins"
        set slack NaN
      }
      dict set figures $sram $uncertainty $class $slack
    }
  }
}

# Verdicts and report
set report [open $::env(REPORT) w]
puts $report "# FF, func mode. lead_ps = earliest launching register - SRAM clock pin (mean of early and late)"
puts $report "# sram launch_ps clock_pin_ps lead_ps [join [lmap uncertainty $uncertainties {
  format "hold%s_address hold%s_data hold%s_enable" $uncertainty $uncertainty $uncertainty}]]"
set worst {}
foreach sram $srams {
  lassign [dict get $figures $sram lead] launch clock_pin lead
  set text [format "lead %.1f ps (launch %.1f, clock pin %.1f)" $lead $launch $clock_pin]
  set row [format "%s %.1f %.1f %.1f" $sram $launch $clock_pin $lead]
  set verdict PASS
  if {$lead < $least_lead} {
    set verdict FAIL
  }
  foreach uncertainty $uncertainties {
    set parts {}
    foreach {class patterns} $classes {
      set slack [dict get $figures $sram $uncertainty $class]
      lappend parts [format "%s %+.1f" $class $slack]
      append row [format " %.1f" $slack]
      if {!($slack >= 0)} {
        set verdict FAIL
      }
      if {![dict exists $worst $uncertainty $class] || $slack < [dict get $worst $uncertainty $class]} {
        dict set worst $uncertainty $class $slack
      }
    }
    append text ", hold at ${uncertainty} ps: [join $parts {, }]"
  }
  puts $report $row
  result $verdict "sram $label $sram: $text"
}
close $report
foreach uncertainty $uncertainties {
  set parts {}
  dict for {class slack} [dict get $worst $uncertainty] {
    lappend parts [format "%s %+.1f ps" $class $slack]
  }
  puts "worst $label SRAM-input hold at FF with $uncertainty ps of uncertainty: [join $parts {, }]"
}
if {$failures == 0} {
  puts "PASS sram $label: every SRAM leads its launching registers by $least_lead ps or more at FF, and its inputs\
    hold at [join $uncertainties { and }] ps of uncertainty"
}
if {$failures > 0} {
  exit 1
}
