# Picture of the top's centre as placed. The bridges' bands are placement regions, so they show
# as lighter boxes in the side channels. runs/engine_bands.png is made by
#   BUILD_DIR=build/engine openroad -no_splash -exit flow/bands_picture.tcl
#   klayout -zz -r flow/scale_picture.py -rd src=build/engine/bands.png -rd dst=runs/engine_bands.png -rd width=560

set build_dir $::env(BUILD_DIR)
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
source flow/engine.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform_dir/lef/$master.lef
}
foreach partition [glob -nocomplain $build_dir/../*/abstract/*.lef] {
  read_lef $partition
}
read_def $build_dir/7_detail.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set hidden {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
set west [expr {double([[[$block findInst u_lane1] getBBox] xMax]) / $dbu}]
set east [expr {double([[[$block findInst u_lane3] getBBox] xMin]) / $dbu}]
# The viewer leaves out cells of under a few pixels, so the picture is drawn 1600 px wide and
# scaled down afterwards (flow/scale_picture.py).
save_image -area [list [expr {$west - 40}] 30 [expr {$east + 40}] 205] -width 1600 {*}$options $build_dir/bands.png
