# Small picture of a placed level, drawn by OpenROAD from the DEF

set level $::env(LEVEL)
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
foreach partition [glob -nocomplain $build_dir/../*/abstract/*.lef] {
  read_lef $partition
}
read_def $build_dir/7_detail.def

# Cells and macros, without the grid
set hidden {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
# Below about 4.5 pixels a micron the viewer leaves out the standard cells, so a partition gets
# that scale, and the top at most 600 pixels
set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set width [expr {min(600, int(4.5 * $die_width))}]
save_image -width $width {*}$options $build_dir/placed.png
