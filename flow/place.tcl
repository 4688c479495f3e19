# Global placement, scan stitching by location, timing-driven global placement

source [file dirname [info script]]/common.tcl
source $flow_dir/checks.tcl
load_stage 4_scan
set_routing_layers -signal $routing_layers -clock $routing_layers

# First placement, for the chains
global_placement -density $place_density

# Chains
# Each clock's flops are cut into vertical bands of equal count, one band a chain. A chain runs north
# through the west half of its band and back south through the east half, so it starts and ends near
# the southern edge. A level whose scan pins are on the west edge cuts horizontal bands instead, and
# its chains run east and back west.
set band_index 1
set run_index 2
if {[info exists chain_ends] && $chain_ends eq "west"} {
  set band_index 2
  set run_index 1
}
set block [ord::get_db_block]

# A top that plans the sides of its gate column orders each flop of a sided unit as if it stood on
# its side, so that a chain crosses the column only where it turns. Ordered by the first placement
# alone, a chain crossed back and forth where a unit's flops stood off their side.
proc chain_x {inst x} {
  if {![info exists ::unit_sides]} {
    return $x
  }
  set box [[[ord::get_db_block] findInst u_gate] getBBox]
  foreach entry $::unit_sides {
    lassign $entry side units
    foreach unit $units {
      if {[string match "${unit}.*" [$inst getName]]} {
        if {$side eq "west" && $x > [$box xMin]} {
          return [expr {[$box xMin] - 1}]
        }
        if {$side eq "east" && $x < [$box xMax]} {
          return [expr {[$box xMax] + 1}]
        }
      }
    }
  }
  return $x
}

set chain_file [open $build_dir/chains.txt w]
puts $chain_file "# chain position flop clock"
foreach domain $scan_domains {
  lassign $domain clock first last
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
      error "flop [$inst getName] has [llength $clocks] clocks"
    }
    if {[get_full_name $clocks] eq $clock} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst [chain_x $inst $x] $y]
    }
  }
  set flops [lsort -integer -index $band_index $flops]
  set count [expr {$last - $first + 1}]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set band [lrange $flops [expr {[llength $flops] * ($chain - $first) / $count}] \
      [expr {[llength $flops] * ($chain - $first + 1) / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat [lsort -integer -index $run_index [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index $run_index [lrange $band $half end]]]
    set order [lmap entry $order {lindex $entry 0}]

    # A chain never ends on a synchronizer's first stage, which would put a crossing on scan_out.
    if {[string match $sync_first_stage [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "chain $chain has no scan_in or scan_out port"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
      puts $chain_file "$chain $position [$inst getName] $clock"
      incr position
    }

    # The port was tied low in the netlist
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[llength [$old getITerms]] == 1 && [string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      } elseif {[$old getName] eq [$scan_out getName]} {
        # A net that keeps other loads must not keep the port's name, since a reader of the
        # DEF takes a net of that name for the port's and then sees two drivers on it.
        $old rename "scan_out_${chain}_tie"
      }
    }
    $scan_out connect $net
    puts "scan chain $chain: $position flops on $clock"
  }
}
close $chain_file

# Crossings of the gate column, at a top that plans them
if {[info exists unit_sides]} {
  build_bridges
}

# Timed placement that also spreads cells out of crowded gcells
# The placer's timing iterations repair the netlist as they go, and those repairs are kept.
global_placement -timing_driven -routability_driven -density $place_density
if {[info exists unit_sides]} {
  keep_sides
}

# Regions
# A level may let its regions go once the cells stand. The legalizer keeps every cell that is not a
# member out of a region's box, so the buffers of repair and of the trees could not join the cells
# they drive there.
if {[info exists release_regions] && $release_regions} {
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

check_macros
check_supplies
check_endpoints
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_gpl
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
