set design $::env(DESIGN)
set flow_dir [file dirname [file normalize [info script]]]
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LEVEL SETTINGS
source $flow_dir/$design.tcl

# CELL VIEWS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $threshold_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $flavor]_1x_220121a.lef
}

# Corners are timed one to a session, so a view written here never mixes them.
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner [string toupper $::env(CORNER)]
}
set lib_dir $platform_dir/lib/NLDM
foreach flavor $threshold_flavors {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
foreach view [dict get $macro_libs $corner] {
  read_liberty $view
}

# CELL CHOICE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}
