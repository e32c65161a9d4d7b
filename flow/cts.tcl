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
set clock_layers M4-$max_routing_layer
if {[info exists clock_trunk_layers]} {
  set clock_layers $clock_trunk_layers
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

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
# Repair later removed an input's buffer to gain a few ps, which leaves the
# port on logic at sign-off, so the input buffers are kept as placed. The
# output buffers drive the top's long wires and stay free to be sized.
buffer_ports
foreach inst [$block getInsts] {
  if {[string match input* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement

# CLOCK TREE
# Options of the tree builder beyond OpenROAD's own come from the tools'
# hook, if there is one.
set clock_tree_options {}
if {[info exists ::env(CLOCK_TREE_OPTIONS)]} {
  source $::env(CLOCK_TREE_OPTIONS)
}
# At the top the slice taps hang on a trunk of placed inverters, balanced by
# construction, and the top's own sinks get trees of their own on branches of
# that trunk. The tree builder is given only the nets below the branches, as
# it would otherwise buffer the trunk again.
if {[info exists clock_trunk_cell]} {
  proc pin_of {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }

  proc centroid {iterms} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs [expr {$x / double($dbu)}]
      lappend ys [expr {$y / double($dbu)}]
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }

  # The resizer inserts buffers only, so the inverters are wired by hand.
  proc insert_inverter {cell loads location name} {
    set block [ord::get_db_block]
    set input [[lindex $loads 0] getNet]
    place_inst -name $name -cell $cell -location $location
    set inst [$block findInst $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
  }

  proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
  }

  # Parts of a set of pins: the longer side is halved at the median until
  # each part fits the span (database units).
  proc split_parts {iterms span} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span || [llength $iterms] < 2} {
      return [list $iterms]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set keyed {}
    foreach iterm $iterms {
      lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
    }
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_parts [lrange $sorted 0 [expr {$half - 1}]] $span] [split_parts [lrange $sorted $half end] $span]
  }

  # Sinks by branch
  set clock_net [[$block findBTerm clk] getNet]
  set config_gate_cells {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach cell [get_fanin -to [get_property $clock sources] -flat -only_cells] {
        lappend config_gate_cells [get_full_name $cell]
      }
    }
  }
  set taps {}
  set config_gate_pins {}
  set register_pins {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $memory_macros} {
      lappend taps $iterm
    } elseif {[$inst getName] in $config_gate_cells} {
      lappend config_gate_pins $iterm
    } else {
      lappend register_pins $iterm
    }
  }
  set tap_master [[[lindex $taps 0] getInst] getMaster]
  lassign [centroid $taps] center_x center_y
  puts [format "clock trunk: %d taps around %.1f %.1f, %d top sinks, %d config gate pins" \
    [llength $taps] $center_x $center_y [llength $register_pins] [llength $config_gate_pins]]

  # Taps and splits
  # Each tap inverter stands just inside the band beside its slice pin, and
  # one split inverter in the middle of the band drives the two taps of a row.
  set south_inputs {}
  set north_inputs {}
  set trunk_cells {}
  foreach iterm $taps {
    lassign [centroid [list $iterm]] x y
    if {$y < $center_y} {
      set south_y [expr {$y + $clock_trunk_inset}]
      set tap [insert_inverter $clock_trunk_cell [list $iterm] [list $x $south_y] clock_tap_[llength $trunk_cells]]
      lappend south_inputs [$tap findITerm A]
    } else {
      set north_y [expr {$y - $clock_trunk_inset}]
      set tap [insert_inverter $clock_trunk_cell [list $iterm] [list $x $north_y] clock_tap_[llength $trunk_cells]]
      lappend north_inputs [$tap findITerm A]
    }
    lappend trunk_cells $tap
  }
  set south_split [insert_inverter $clock_trunk_cell $south_inputs [list $center_x $south_y] clock_south_split]
  set north_split [insert_inverter $clock_trunk_cell $north_inputs [list $center_x $north_y] clock_north_split]
  lappend trunk_cells $south_split $north_split

  # Roots of the top's trees
  set register_root [insert_buffer -buffer_cell $clock_branch_buffer \
    -load_pins [lmap iterm $register_pins {pin_of $iterm}] -location [centroid $register_pins] \
    -buffer_name clock_register_root -net_name clock_register_root]
  set config_gate_root [insert_buffer -buffer_cell $clock_branch_buffer \
    -load_pins [lmap iterm $config_gate_pins {pin_of $iterm}] -location [centroid $config_gate_pins] \
    -buffer_name clock_config_gate_root -net_name clock_config_gate_root]
  set branch [insert_buffer -buffer_cell $clock_branch_buffer \
    -load_pins [list [get_pins [get_name $register_root]/A] [get_pins [get_name $config_gate_root]/A]] \
    -location [list $center_x $center_y] -buffer_name clock_branch -net_name clock_branch]

  # Trunk
  # The trunk runs up the west strip, east along the band and up to the
  # center. Its inverters stand at even steps from the port to the center,
  # and their count is even so that every branch keeps the port's phase.
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
  set lane_y [expr {($south_y + $center_y) / 2.0}]
  set corners [list [list $port_x $port_y] [list $port_x $lane_y] [list $center_x $lane_y] [list $center_x $center_y]]
  set length 0.0
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  set segments [expr {int(ceil($length / $clock_trunk_step))}]
  if {$segments % 2 == 0} {
    incr segments
  }
  # Two inverters at the center share the load of the long wires to the
  # split rows.
  set center_south [insert_inverter $clock_trunk_cell [list [$south_split findITerm A]] \
    [list $center_x $center_y] clock_center_south]
  set center_north [insert_inverter $clock_trunk_cell [list [$north_split findITerm A] [[sta::sta_to_db_inst $branch] findITerm A]] \
    [list $center_x $center_y] clock_center_north]
  lappend trunk_cells $center_south $center_north
  for {set stage [expr {$segments - 1}]} {$stage >= 0} {incr stage -1} {
    set distance [expr {$length * $stage / $segments}]
    lassign [lindex $corners end] x y
    foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
      set span [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
      if {$distance <= $span} {
        set fraction [expr {$span > 0 ? $distance / $span : 0.0}]
        set x [expr {[lindex $start 0] + $fraction * ([lindex $end 0] - [lindex $start 0])}]
        set y [expr {[lindex $start 1] + $fraction * ([lindex $end 1] - [lindex $start 1])}]
        break
      }
      set distance [expr {$distance - $span}]
    }
    set loads {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lappend trunk_cells [insert_inverter $clock_trunk_cell $loads [list $x $y] clock_trunk_$stage]
  }
  puts [format "clock trunk: %.1f um from the port to the center in %d segments" $length $segments]

  # Double spacing takes most of the coupling off the long trunk wires. The
  # router keeps the default width whatever a rule asks, so none is asked.
  create_ndr -name clock_trunk -spacing *2 -width *1
  foreach cell $trunk_cells {
    assign_ndr -ndr clock_trunk -net [[[$cell findITerm Y] getNet] getName]
  }
  global_connect
  detailed_placement

  # CLOCK GATE COPIES
  # A clock gate whose registers spread farther than clock_gate_span gets a
  # copy for each part of them, each with the gate's own enable, test
  # enable and clock, placed among its part's registers. The head registers
  # of slice 0's output lie in two columns 188 um apart, one beside the
  # slice's pins and one at the output pins, and a single gate's tree over
  # them took 243 to 285 ps, which set the whole register tree's insertion.
  # The parts are found by halving the longer side at the median until each
  # part fits the span.
  if {[info exists clock_gate_span]} {
    set span [expr {round($clock_gate_span * [$block getDbUnitsPerMicron])}]
    set copies 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$cell eq "" || ![get_property $cell is_clock_gate]} continue
      # The config clock gate makes cfg_clk and stays whole.
      if {[$inst getName] in $config_gate_cells} continue
      set output [[$inst findITerm GCLK] getNet]
      if {$output eq "NULL"} continue
      set sinks [lmap iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      set parts [split_parts $sinks $span]
      if {[llength $parts] < 2} continue
      foreach part [lrange $parts 1 end] {
        incr copies
        set name [$inst getName]_part$copies
        place_inst -name $name -cell [$master getName] -location [centroid $part]
        set copy [$block findInst $name]
        foreach pin {CLK ENA SE} {
          set net [[$inst findITerm $pin] getNet]
          if {$net ne "NULL"} {
            [$copy findITerm $pin] connect $net
          }
        }
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        foreach iterm $part {
          $iterm disconnect
          $iterm connect $net
        }
        [$copy findITerm GCLK] connect $net
      }
      set location [centroid [lindex $parts 0]]
      $inst setLocation [expr {round([lindex $location 0] * [$block getDbUnitsPerMicron])}] \
        [expr {round([lindex $location 1] * [$block getDbUnitsPerMicron])}]
      puts "clock gate [$inst getName]: [llength $sinks] registers in [llength $parts] parts"
    }
    puts "clock gates: $copies copies"
    global_connect
    detailed_placement
  }

  # Trees below the roots
  # A tree built on the root nets together with the gated nets beneath them
  # leaves the gated branches unbalanced, so the gated nets get their trees
  # first and the root trees are then balanced against them.
  set root_nets [list [get_nets -of_objects [get_pins [get_name $register_root]/Y]]]
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      lappend root_nets [get_nets -of_objects [get_property $clock sources]]
    }
  }
  # The output stage's fenced flops lie at the far end of the band, where
  # the register tree reached them over long wires: 112 ps ahead of the mean
  # at SS and 62 ps behind it at FF, so that hold repair at FF padded
  # out_ready by 187 ps of SS delay. They get a root of their own at the
  # fence, whose tree is built with the gated ones.
  if {[info exists ready_cells]} {
    set ready_iterms {}
    foreach iterm [[$block findNet [get_name [lindex $root_nets 0]]] getITerms] {
      if {[$iterm isInputSignal] && [string match $ready_cells [[$iterm getInst] getName]]} {
        lappend ready_iterms $iterm
      }
    }
    if {![llength $ready_iterms]} {
      error "no clock pin of $ready_cells on the register root"
    }
    set ready_root [insert_buffer -buffer_cell $clock_branch_buffer -load_pins [lmap iterm $ready_iterms {pin_of $iterm}] \
      -location [centroid $ready_iterms] -buffer_name clock_ready_root -net_name clock_ready_root]
    puts "output stage clock: [llength $ready_iterms] flops on a root of their own"
  }

  # REGIONAL ROOTS
  # The top's registers lie in the band, in the west strip and at both ends
  # of the east strip, up to about 500 um from the center. One tree from a
  # root at their centroid took 9 to 12 levels to reach them all, balanced
  # to the farthest, and clocked every register about 160 ps after the
  # slices' taps plus their insertion. The register root's sinks are
  # grouped by squares of clock_region_span on the die, and each group gets
  # a root of its own at its centroid. The roots are fed from the center by
  # a tree of buffers that runs along x through the band and then along y,
  # with a buffer every clock_trunk_step um of the way; feeds that share a
  # stretch share its buffers. Each region's tree is built on its own, and
  # the branch delays below bring each region's registers to the target
  # separately.
  set region_roots {}
  set region_cells {}
  if {[info exists clock_region_span]} {
    set root_inst [sta::sta_to_db_inst $register_root]
    set root_net [[$root_inst findITerm Y] getNet]
    set squares [dict create]
    foreach iterm [$root_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [centroid [list $iterm]] x y
      dict lappend squares "[expr {int($x / $clock_region_span)}] [expr {int($y / $clock_region_span)}]" $iterm
    }
    # Feed points: a key is a point on the way from the center, rounded to
    # 0.1 um; each holds the pins that it drives.
    set feed_loads [dict create]
    set feed_distance [dict create]
    set index 0
    foreach square [lsort [dict keys $squares]] {
      set region [dict get $squares $square]
      lassign [centroid $region] x y
      set root [insert_buffer -buffer_cell $clock_branch_buffer -load_pins [lmap iterm $region {pin_of $iterm}] \
        -location [list $x $y] -buffer_name clock_region_root_$index -net_name clock_region_root_$index]
      lappend region_roots $root
      lappend region_cells [sta::sta_to_db_inst $root]
      set run_x [expr {abs($x - $center_x)}]
      set length [expr {$run_x + abs($y - $center_y)}]
      # The last stretch may run 30% past the step, rather than end in a
      # buffer just short of the root.
      set stages [expr {max(1, int(ceil(($length - 0.3 * $clock_trunk_step) / $clock_trunk_step)))}]
      set load [get_pins [get_name $root]/A]
      for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
        set distance [expr {$clock_trunk_step * $stage}]
        if {$distance <= $run_x} {
          set feed_x [expr {$center_x + ($x >= $center_x ? 1 : -1) * $distance}]
          set feed_y $center_y
        } else {
          set feed_x $x
          set feed_y [expr {$center_y + ($y >= $center_y ? 1 : -1) * ($distance - $run_x)}]
        }
        set key [format "%.1f %.1f" $feed_x $feed_y]
        set known [dict exists $feed_loads $key]
        dict lappend feed_loads $key $load
        dict set feed_distance $key $distance
        if {$known} {
          set load {}
          break
        }
        set load $key
      }
      puts [format "clock region %d: %d sinks around %.1f %.1f, %.1f um from the center in %d stages" \
        $index [llength $region] $x $y $length $stages]
      incr index
    }
    # Feed buffers from the farthest in, so that each one's loads are
    # already in place; a load is a pin or the key of a farther feed point.
    set feed_pins [dict create]
    set order [lsort -real -decreasing -index 0 [lmap key [dict keys $feed_loads] {list [dict get $feed_distance $key] $key}]]
    foreach pair $order {
      set key [lindex $pair 1]
      set pins {}
      foreach load [dict get $feed_loads $key] {
        if {[dict exists $feed_pins $load]} {
          lappend pins [dict get $feed_pins $load]
        } else {
          lappend pins $load
        }
      }
      set feed [insert_buffer -buffer_cell $clock_branch_buffer -load_pins $pins -location $key \
        -buffer_name clock_region_feed -net_name clock_region_feed]
      lappend region_cells [sta::sta_to_db_inst $feed]
      dict set feed_pins $key [get_pins [get_name $feed]/A]
    }
    foreach cell $region_cells {
      set net [[$cell findITerm Y] getNet]
      $net setSigType CLOCK
      if {[string match clock_region_feed* [$cell getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
      }
    }
    # The register root is taken out: the roots near the center hang on the
    # branch itself, a buffer fewer on the way.
    set branch_net [[$root_inst findITerm A] getNet]
    set loads [lmap iterm [$root_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    odb::dbInst_destroy $root_inst
    foreach load $loads {
      $load disconnect
      $load connect $branch_net
    }
    odb::dbNet_destroy $root_net
    $branch_net setSigType CLOCK
    set register_root ""
    # The first feeds leave the branch for an inverter of their own at the
    # center, beside the two that drive the split rows and on the same trunk
    # stage: the branch drives the config gate root and the roots near the
    # center, and the long feeds start one buffer earlier.
    set trunk_net [[$center_north findITerm A] getNet]
    set first_feeds {}
    foreach iterm [$branch_net getITerms] {
      if {[$iterm isInputSignal] && [string match clock_region_feed* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $trunk_net
        lappend first_feeds $iterm
      }
    }
    if {[llength $first_feeds]} {
      set center_east [insert_inverter $clock_trunk_cell $first_feeds [list $center_x $center_y] clock_center_east]
      lappend trunk_cells $center_east
      assign_ndr -ndr clock_trunk -net [[[$center_east findITerm Y] getNet] getName]
    }
    puts "clock regions: [llength $region_roots] roots, [expr {[llength $region_cells] - [llength $region_roots]}] feed buffers"
    global_connect
    detailed_placement
    set root_nets [lreplace $root_nets 0 0 {*}[lmap root $region_roots {get_nets -of_objects [get_pins [get_name $root]/Y]}]]
  }
  set gated_nets {}
  if {[info exists ready_root]} {
    lappend gated_nets [get_nets -of_objects [get_pins [get_name $ready_root]/Y]]
  }
  foreach net $root_nets {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property [get_property [get_cells -of_objects $pin] liberty_cell] is_clock_gate]} {
        lappend gated_nets {*}[get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
      }
    }
  }
  clock_tree_synthesis -clk_nets [lmap net $gated_nets {get_name $net}] -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -max_slew $clock_max_slew -max_skew $clock_max_skew {*}$clock_tree_options
  clock_tree_synthesis -clk_nets [lmap net $root_nets {get_name $net}] -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -max_slew $clock_max_slew -max_skew $clock_max_skew {*}$clock_tree_options

  # BRANCH DELAYS
  # A slice register sees its tap plus the slice's own insertion, which the
  # slice's timing view gives as its earliest and latest clock tree path
  # (at a sharp edge). The top's registers are delayed towards the middle of
  # that range. Pads stop short of it rather than pass it, so that the top's
  # registers stay ahead of the slices' latest and never set the insertion.
  foreach cell [get_lib_cells */[$tap_master getName]] {
    if {[get_property $cell filename] in [dict get $macro_libs SS]} {
      set view [get_property $cell filename]
    }
  }
  set channel [open $view]
  set text [read $channel]
  close $channel
  set insertion 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type\\s*:\\s*$type\\s*;\\s*cell_rise\\s*\\(\[^)\]*\\)\\s*.\\s*values\\s*\\(\\s*\"(\[0-9.\]+)" $text -> value]} {
      error "no $type for [$tap_master getName] in $view"
    }
    set insertion [expr {$insertion + $value / 2.0}]
  }
  unset text

  # The registers below a root: every pin on the clock nets beneath it that
  # is not a buffer's, an inverter's or a clock gate's (instance names).
  proc tree_sinks {inst} {
    set names {}
    set outputs [list [$inst findITerm Y]]
    while {[llength $outputs]} {
      set net [[lindex $outputs end] getNet]
      set outputs [lrange $outputs 0 end-1]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|ICG)} [[$load getMaster] getName]]} {
          foreach name {Y GCLK} {
            set output [$load findITerm $name]
            if {$output ne "NULL" && $output ne ""} {
              lappend outputs $output
            }
          }
        } else {
          lappend names [$load getName]
        }
      }
    }
    return $names
  }

  proc add_pad {root} {
    global clock_delay_buffer
    set pad [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list [get_pins [get_name $root]/A]] \
      -location [centroid [list [[sta::sta_to_db_inst $root] findITerm A]]] \
      -buffer_name [get_name $root]_delay -net_name [get_name $root]_delay]
    estimate_parasitics -placement
    sta::sta_to_db_inst $pad
  }

  # remove_buffers is not used here, as it strips every buffer when its
  # argument matches nothing.
  proc remove_pad {pad} {
    set output [[$pad findITerm Y] getNet]
    set input [[$pad findITerm A] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $pad
    foreach load $loads {
      $load disconnect
      $load connect $input
    }
    odb::dbNet_destroy $output
    estimate_parasitics -placement
  }

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set config_names {}
  foreach pin [all_registers -rise_clock [get_clocks cfg_clk] -edge_triggered -clock_pins] {
    lappend config_names [get_full_name $pin]
  }
  set core_pins {}
  set config_pins {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [get_full_name $cell] in $config_gate_cells} {
      continue
    }
    if {[get_full_name $pin] in $config_names} {
      lappend config_pins $pin
    } else {
      lappend core_pins $pin
    }
  }
  set tap_arrival [mean_arrival [lmap iterm $taps {pin_of $iterm}]]
  set target [expr {$tap_arrival + $insertion}]
  set pads {}
  if {[llength $region_roots]} {
    set core_by_inst [dict create]
    foreach pin $core_pins {
      dict set core_by_inst [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
    }
    foreach root $region_roots {
      set pins {}
      foreach name [tree_sinks [sta::sta_to_db_inst $root]] {
        if {[dict exists $core_by_inst $name]} {
          lappend pins [dict get $core_by_inst $name]
        }
      }
      if {![llength $pins]} {
        error "[get_name $root] clocks none of the top's registers"
      }
      set region_pads 0
      set before [mean_arrival $pins]
      while {[mean_arrival $pins] < $target} {
        set pad [add_pad $root]
        if {[mean_arrival $pins] > $target} {
          remove_pad $pad
          break
        }
        lappend pads $pad
        incr region_pads
      }
      puts [format "clock branch %s: %d registers at %.1f ps, %.1f ps after %d delay buffers" \
        [get_name $root] [llength $pins] $before [mean_arrival $pins] $region_pads]
    }
  } else {
    while {[mean_arrival $core_pins] < $target} {
      set pad [add_pad $register_root]
      if {[mean_arrival $core_pins] > $target} {
        remove_pad $pad
        break
      }
      lappend pads $pad
    }
  }
  puts [format "clock branch: taps at %.1f ps, slice insertion %.1f ps, top registers at %.1f ps after %d delay buffers" \
    $tap_arrival $insertion [mean_arrival $core_pins] [llength $pads]]

  # The config clock sinks are brought level with the top's registers, so
  # that paths between the two clocks see no skew. The config clock gate is
  # then clocked ahead of every other register by the config tree's delay.
  set level [mean_arrival $core_pins]
  set config_gate_pads 0
  while {[mean_arrival $config_pins] < $level} {
    set pad [add_pad $config_gate_root]
    if {[mean_arrival $config_pins] > $level} {
      remove_pad $pad
      break
    }
    lappend pads $pad
    incr config_gate_pads
  }
  puts [format "config clock gate: config sinks at %.1f ps after %d delay buffers, gate clocked at %.1f ps" \
    [mean_arrival $config_pins] $config_gate_pads [mean_arrival [lmap iterm $config_gate_pins {pin_of $iterm}]]]

  # LATE CLOCK GATES
  # A clock gate named in clock_late_gates, with a delay in ps, has its
  # registers clocked that much after its region's: delay buffers go in
  # front of its clock pin until the mean of its registers has moved by the
  # delay, as far as whole buffers reach. It serves registers that capture
  # from far away and launch only into short paths of their own.
  if {[info exists clock_late_gates]} {
    foreach {pattern delay} $clock_late_gates {
      set gates {}
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
          lappend gates $inst
        }
      }
      if {![llength $gates]} {
        error "clock_late_gates: no clock gate matches $pattern"
      }
      foreach gate $gates {
        set names {}
        set outputs [list [$gate findITerm GCLK]]
        while {[llength $outputs]} {
          set net [[lindex $outputs end] getNet]
          set outputs [lrange $outputs 0 end-1]
          if {$net eq "NULL"} continue
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
              lappend outputs [$load findITerm Y]
            } else {
              lappend names [$load getName]
            }
          }
        }
        set pins [lmap pin $core_pins {
          if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] ni $names} continue
          set pin
        }]
        if {![llength $pins]} {
          error "clock_late_gates: [$gate getName] clocks none of the top's registers"
        }
        set before [mean_arrival $pins]
        set gate_pin [get_pins [$gate getName]/CLK]
        set late_pads 0
        while {[mean_arrival $pins] < $before + $delay} {
          set pad [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list $gate_pin] \
            -location [centroid [list [$gate findITerm CLK]]] \
            -buffer_name [$gate getName]_late -net_name [$gate getName]_late]
          estimate_parasitics -placement
          set pad [sta::sta_to_db_inst $pad]
          if {[mean_arrival $pins] > $before + $delay} {
            remove_pad $pad
            break
          }
          lappend pads $pad
          incr late_pads
        }
        puts [format "late clock gate %s: %d registers from %.1f ps to %.1f ps after %d delay buffers" \
          [$gate getName] [llength $pins] $before [mean_arrival $pins] $late_pads]
      }
    }
  }
  detailed_placement

  # Repair must keep the trunk and the branch delays as built.
  set_dont_touch [get_nets [$clock_net getName]]
  foreach cell [concat $trunk_cells $pads $region_cells [lmap root [list $register_root $config_gate_root $branch] {
    if {$root eq ""} continue
    sta::sta_to_db_inst $root
  }]] {
    set_dont_touch [get_cells [$cell getName]]
    set_dont_touch [get_nets [[[$cell findITerm Y] getNet] getName]]
  }
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -max_slew $clock_max_slew -max_skew $clock_max_skew {*}$clock_tree_options

  # ROOT AT THE PIN
  # The tree builder puts its root among the sinks, so the wire from the
  # clock pin runs on unbuffered past the macro row, driven only from
  # outside. The root is moved to the nearest row under the pin. It is
  # common to every sink, so skew stays as built.
  set port_net [[$block findBTerm clk] getNet]
  set root_pins [lmap iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $root_pins] != 1} {
    error "clk drives [llength $root_pins] pins after the tree, not one root"
  }
  set root [[lindex $root_pins 0] getInst]
  if {[[$root getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} {
    error "clk drives [$root getName], which is not a tree buffer"
  }
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set root_box [$root getBBox]
  set root_x [expr {([$port_box xMin] + [$port_box xMax] - [$root_box getDX]) / 2}]
  set root_y [expr {[$port_box yMin] - [$root_box getDY]}]
  $root setLocation $root_x $root_y
  detailed_placement
  lassign [$root getLocation] root_x root_y
  puts [format "clock root: %s at %.2f %.2f" [$root getName] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
}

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
