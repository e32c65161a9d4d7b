source [file dirname [info script]]/setup.tcl

# FAST CORNER
# Hold is repaired at FF beside setup at SS, each corner in a scene of its own.
set slow_libraries [lmap library [get_libs *] {get_name $library}]
set fast_views [lmap view [dict get $macro_libs FF] {
  if {$view in [dict get $macro_libs SS]} continue
  set view
}]
foreach flavor $threshold_flavors {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_FF_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_FF_nldm_220123.lib
}
foreach view $fast_views {
  read_liberty $view
}
set fast_libraries {}
foreach library [get_libs *] {
  set name [get_name $library]
  if {$name ni $slow_libraries || $name in $memory_macros} {
    lappend fast_libraries $name
  }
}
define_scene SS -liberty $slow_libraries
define_scene FF -liberty $fast_libraries

read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_flow.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set reports $build_dir/reports
file mkdir $reports
set bottom_layer $min_routing_layer
if {[info exists channel_layer]} {
  set bottom_layer $channel_layer
}
set_routing_layers -signal $bottom_layer-$max_routing_layer -clock M4-$max_routing_layer

# REPAIR ON EXTRACTED WIRES
# The routed slow-corner misses come from wires that the global route only
# estimated, such as the write data nets that run the whole macro row. They
# are repaired on extracted parasitics, rerouted and extracted again.
set extraction_rules $platform_dir/rcx_patterns.rules
source $::env(ECO_REPAIR)

write_db $build_dir/6_eco.odb
write_def $build_dir/6_eco.def

# REPORTS
extract_parasitics -ext_model_file $extraction_rules
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/6_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical.rpt
