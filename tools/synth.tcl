set design $env(DESIGN)
set out_dir $env(OUT_DIR)
file mkdir $out_dir

# LIBRARIES
# Kit cells first, because the first library sets the units, then macros.
foreach lib [concat $env(LIB_FILES) $env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
read_lef $env(LEF_FILES)
flow_source $env(RC_FILE)

# CELLS
# Every flop must have a scan twin for the later swap of DFFHQNx1 to SDFHx1,
# so the other flops, latches and scan cells are barred. The RTL places its
# own clock gates, all ICGx1.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  FAx1_*
}

# SOURCES
set blackbox_options {}
foreach module $env(BLACKBOXES) {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $design {*}$blackbox_options $env(RTL_FILES)

# RULES
# Registers keep their names and polarity and are never merged, so the
# replicated select flops survive and the netlist pairs with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_memory_limit 8192
set_thread_count $env(THREADS)

# CONSTRAINTS
read_sdc -read_dir $env(SIGNOFF_DIR) $env(SDC_FILE)

# Port budgets count from the mean clock arrival at the registers, so the
# clocks are taken as ideal here.
set_clock_latency 0 [all_clocks]

# Synthesis times wires by fan-out alone, and placement found the remap
# adders built as ripple chains that it took to meet. A further 60 ps of
# setup uncertainty here makes it build them for speed.
set_clock_uncertainty -setup 80 [all_clocks]

# SYNTHESIS
synthesize -stages $out_dir/synth_stages

# RESULTS
write_netlist $out_dir/1_synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 -format end > $out_dir/synth_endpoints.txt
report_checks -path_count 3 > $out_dir/synth_paths.txt
report_check_types > $out_dir/synth_electrical.txt
