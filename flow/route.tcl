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

read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_flow.sdc
set_propagated_clock [all_clocks]

# PARASITICS
source $platform_dir/setRC.tcl
set reports $build_dir/reports
file mkdir $reports

# CHANNEL LAYER
# A pin channel carries the pins of two macros, more wires than M2 to M5
# hold in its width. No rows reach into the channels, so M1 is opened for
# routing between the macros and kept closed everywhere else.
set bottom_layer $min_routing_layer
if {[info exists channel_layer]} {
  set bottom_layer $channel_layer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $memory_macros} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  set row_bottom [expr {[tcl::mathfunc::min {*}[lmap box $macro_boxes {$box yMin}]] / double($dbu)}]
  set row_top [expr {[tcl::mathfunc::max {*}[lmap box $macro_boxes {$box yMax}]] / double($dbu)}]
  set left_edge [expr {[tcl::mathfunc::min {*}[lmap box $macro_boxes {$box xMin}]] / double($dbu)}]
  set right_edge [expr {[tcl::mathfunc::max {*}[lmap box $macro_boxes {$box xMax}]] / double($dbu)}]
  set closed [list [list 0 0 $die_width $row_bottom] [list 0 $row_top $die_width $die_height] \
    [list 0 $row_bottom $left_edge $row_top] [list $right_edge $row_bottom $die_width $row_top]]
  foreach region $closed {
    set_global_routing_region_adjustment $region -layer $channel_layer -adjustment 1.0
  }
}
set_routing_layers -signal $bottom_layer-$max_routing_layer -clock M4-$max_routing_layer

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -allow_congestion -congestion_report_file $reports/6_global_congestion.rpt

# REPAIR
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells */$hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells */$hold_cells]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# PORT BUFFERS KEPT
# Repair may rebuild logic next to an input's buffer and hang a new gate on
# the port's own net (s_axi_araddr[6] at the top in runs T5 and R12), which
# sign-off's electrical check fails: every port that switches needs a
# buffer of its own. Where the level asks for it, such loads move behind
# the port's input buffer, which drives the same value. Clock ports keep
# their trunk. The slice does not ask: its one such load after this stage
# is gone after its routed repair, and its signed-off layout is kept.
if {[info exists keep_port_buffers]} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set buffers {}
    set others {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend buffers [$iterm getInst]
      } else {
        lappend others $iterm
      }
    }
    if {![llength $others]} continue
    if {![llength $buffers]} {
      error "port [$bterm getName] drives [llength $others] gates and no buffer"
    }
    set output [[[lindex $buffers 0] findITerm Y] getNet]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $output
      incr moved
    }
    puts "port [$bterm getName]: [llength $others] loads moved behind [[lindex $buffers 0] getName]"
  }
  puts "port buffers: $moved loads moved"
}
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_global_setup.rpt
write_db $build_dir/6_global.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $max_routing_layer

write_db $build_dir/6_route.odb
write_def $build_dir/6_route.def
write_verilog $build_dir/6_route.v

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
read_spef $build_dir/6_route.spef
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/6_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_route_electrical.rpt
