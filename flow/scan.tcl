# Scan flops in place of plain flops

source [file dirname [info script]]/common.tcl
load_stage 3_pins

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap
# The kit's scan flops have more pins than the plain ones, so each flop is made anew under its own
# name and takes over the plain one's nets and placement group. SI stays open until the chains are
# stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    if {[string match DFF* $master_name] || [string match SDF* $master_name]} {
      error "flop [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

global_connect
save_stage 4_scan
