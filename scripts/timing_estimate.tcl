# Netlist and estimated parasitics of one placed level, for flat timing before routing
# LEVEL, BUILD_DIR and PNR_THREADS as for the layout stages; STAGE_DEF names the placed DEF, and
# TIMING_DIR receives LEVEL.v and LEVEL.spef.

source flow/common.tcl
read_physical
read_libraries
read_def $::env(STAGE_DEF)
source $platform_dir/setRC.tcl

# The clock tree is routed on M4 and M5, whose resistance is well under the platform's all-layer
# clock figure, so its nets are estimated on those layers as in the clock tree stage.
set_wire_rc -clock -layers {M4 M5}

set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set out $::env(TIMING_DIR)
write_verilog $out/$level.v
if {$unplaced > 0} {
  puts "timing estimate $level: $unplaced instances unplaced, no parasitics written"
  exit 0
}
estimate_parasitics -placement -spef_file $out/$level.spef
puts "timing estimate $level: [llength [$block getInsts]] instances, parasitics from placement"
