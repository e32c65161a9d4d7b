source [file dirname [info script]]/setup.tcl

read_db $build_dir/6_v0.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_flow.sdc
set_propagated_clock [all_clocks]

# FILL
# Plain fillers only, since they carry no metal beside the rails and can go
# in after routing.
set fillers {}
foreach flavor $threshold_flavors {
  set tag [string map {VT {}} $flavor]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_power.v

# PARASITICS
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

# REPORTS
set reports $build_dir/reports
file mkdir $reports
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
