set design $::env(DESIGN)
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# VIEWS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {$design eq "mau_slice"} {
  read_lef $platform_dir/lef/fakeram_256x128.lef
} else {
  read_lef $platform_dir/lef/fakeram7_256x256.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  read_lef [file dirname $build_dir]/mau_slice/mau_slice.lef
}
read_def $build_dir/4_place.def

# PICTURE
# Supply straps and rails are hidden, so that the cells and macros stay
# readable.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file dirname $build_dir]/${design}_placed.png
