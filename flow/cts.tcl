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

read_db $build_dir/4_place.odb
read_sdc constraints/${design}_flow.sdc

# PARASITICS
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists signal_wire_layer]} {
  set_wire_rc -signal -layer $signal_wire_layer
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# SCAN ENABLE TREE
# Repair left scan_en as chains of buffers, far too slow for the enable to
# reach every flop in one cycle. The chains are removed and a balanced tree
# is built by splitting the loads into clusters of neighbours, level by level.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc load_clusters {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [load_clusters [lrange $sorted 0 $half-1] $size] \
    [load_clusters [lrange $sorted $half end] $size]
}

set enable_nets [list [[$block findBTerm scan_en] getNet]]
set enable_buffers {}
while {[llength $enable_nets]} {
  set next_nets {}
  foreach net $enable_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend enable_buffers [$inst getName]
        lappend next_nets [[$inst findITerm Y] getNet]
      }
    }
  }
  set enable_nets $next_nets
}
if {[llength $enable_buffers]} {
  remove_buffers {*}[get_cells $enable_buffers]
}

set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend loads [list [expr {$x / $dbu}] [expr {$y / $dbu}] \
      [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
}
set cluster_size $scan_enable_leaf_loads
set level 0
while {[llength $loads] > $scan_enable_root_loads} {
  set drivers {}
  foreach cluster [load_clusters $loads $cluster_size] {
    set xs [lmap load $cluster {lindex $load 0}]
    set ys [lmap load $cluster {lindex $load 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [insert_buffer -buffer_cell $scan_enable_buffer \
      -load_pins [lmap load $cluster {lindex $load 2}] -location [list $x $y] \
      -buffer_name scan_enable_${level}_buffer -net_name scan_enable_${level}_net]
    lappend drivers [list $x $y [get_pins [get_name $buffer]/A]]
  }
  puts "scan enable level $level: [llength $drivers] buffers"
  set loads $drivers
  set cluster_size $scan_enable_branch_loads
  incr level
}

# PORT BUFFERS
# Every port that switches needs a buffer of its own at sign-off, and repair
# at placement left many ports on logic.
buffer_ports
detailed_placement

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_slew $clock_max_slew -max_skew $clock_max_skew

# PORT BUDGETS
# The budgets count from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/${design}_flow.sdc
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
# The kit's delay cells are barred with the other thin cells, but they pad
# the scan paths in less area than buffers.
unset_dont_use [get_lib_cells */$hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells */$hold_cells]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose

write_db $build_dir/5_cts.odb

# REPORTS
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt
report_cts -out_file $reports/5_cts_tree.rpt
