# Slew, capacitance and fanout repair on the placed netlist

source [file dirname [info script]]/common.tcl
load_stage 5_gpl
set_routing_layers -signal $routing_layers -clock $routing_layers

# Inverter pairs of the placer's repairs
# Timing-driven placement keeps the buffering that its early repairs made while the cells were still
# spread. Most of it stands as two inverters within 2 um of each other and of their driver, each
# pair a slow buffer on a net that no longer needs one. A level that sets collapse_inverter_pairs
# has every such pair taken out, its loads joined to the pair's input net, and the repairs below
# buffer again what the placed design needs. Pairs at a port or on a special net are kept.
proc single_load {net} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return NULL
  }
  return [lindex $loads 0]
}

proc repair_inverter {inst} {
  expr {[string match rebuffer* [$inst getName]] && [string match INVx* [[$inst getMaster] getName]]}
}

if {[info exists collapse_inverter_pairs] && $collapse_inverter_pairs} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[repair_inverter $inst]} {
      lappend names [$inst getName]
    }
  }
  set pairs 0
  foreach name $names {
    set first [$block findInst $name]
    if {$first eq "NULL"} {
      continue
    }
    set source [[$first findITerm A] getNet]
    set middle [[$first findITerm Y] getNet]
    if {$source eq "NULL" || $middle eq "NULL" || [$source isSpecial] || [llength [$source getBTerms]] > 0} {
      continue
    }
    set load [single_load $middle]
    if {$load eq "NULL" || ![repair_inverter [$load getInst]]} {
      continue
    }
    set second [$load getInst]
    set output [[$second findITerm Y] getNet]
    if {$output eq "NULL" || [$output isSpecial] || [$output getSigType] ne "SIGNAL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set moved {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $second} {
        lappend moved $iterm
      }
    }
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $source
    }
    odb::dbInst_destroy $second
    odb::dbInst_destroy $first
    odb::dbNet_destroy $middle
    odb::dbNet_destroy $output
    incr pairs
  }
  puts "inverter pairs: $pairs taken out of [llength $names] repair inverters"
}

estimate_parasitics -placement
repair_design

# Setup repair before legalization
# Without it the broadcast of the hidden operands to both trees misses by about 150 ps at this stage.
repair_timing -setup -skip_pin_swap
report_worst_slack -max
report_tns

save_stage 6_repair
