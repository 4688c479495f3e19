# Picture of a routed level, drawn by OpenROAD from its final DEF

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
foreach view [glob -nocomplain $build_dir/../*/abstract/*.lef] {
  read_lef $view
}
read_def $build_dir/final.def

# Macros and the upper signal layers, without fill, rails and straps
set width 180
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width -display_option {Layers/M1 false} -display_option {Layers/V1 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $build_dir/routed.png
