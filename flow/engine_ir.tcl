# Static drop of the top's grid under the partitions' own power, read by OpenROAD from the grid's DEF

set build_dir $::env(BUILD_DIR)
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform_dir/lef/$master.lef
}
foreach partition {lane gate} {
  read_lef $build_dir/../$partition/abstract/$partition.lef
}
read_def $build_dir/2_pdn.def
set block [ord::get_db_block]

# Sheet resistance per square and via resistance per cut, from the platform's RC settings
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [$tech findLayer $layer] setResistance $ohms
}

# Partition power
# Each partition draws the power of its own sign-off run, read from that run's report. The top's
# own cells are left out, since they are not placed yet and draw about 8 mW spread over the channels.
package require json
foreach inst [$block getInsts] {
  set_pdnsim_inst_power -inst [$inst getName] -power 0
}
foreach {partition master} {lane lstm_lane gate lstm_gate} {
  set handle [open $build_dir/../signoff/$partition/report.json]
  set report [json::json2dict [read $handle]]
  close $handle
  set watts [expr {[dict get $report figures power_mw] / 1000.0}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
  }
}

# Drop per rail and partition
# The M7 straps are the top's supply pins, and the analysis feeds the grid along all of them.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $build_dir/ir_$net.csv
  set handle [open $build_dir/ir_$net.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name pin layer x y volts
    if {[string match u_* $name] && [[$block findInst $name] isBlock]} {
      set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
      puts [format "%s %s: %.2f mV (%.2f%%)" $net $name [expr {$drop * 1000}] [expr {$drop / 0.007}]]
    }
  }
  close $handle
}
