source flow/setup.tcl

set database $build_dir/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set parasitics [file rootname $database].spef
if {[info exists ::env(CHECK_SPEF)]} {
  set parasitics $::env(CHECK_SPEF)
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: [string trimright $detail]"
  } else {
    incr failed
    puts "FAIL $name: [string trimright $detail]"
  }
}

proc report {name detail} {
  puts "INFO $name: [string trimright $detail]"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc percent {part whole} {
  if {$whole == 0} {
    return 0.0
  }
  return [expr {100.0 * $part / $whole}]
}

# CELLS BY THRESHOLD VOLTAGE
# Fill, decaps, taps and macros carry no logic and are left out.
set flavors {LVT RVT SLVT other}
foreach flavor $flavors {
  dict set count $flavor 0
  dict set area $flavor 0.0
}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set name [$master getName]
  set flavor other
  if {[regexp {_(SL|L|R)$} $name -> suffix]} {
    set flavor [dict get {SL SLVT L LVT R RVT} $suffix]
  } elseif {[llength $others] < 3} {
    lappend others $name
  }
  dict incr count $flavor
  dict set area $flavor [expr {[dict get $area $flavor] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set total_count [tcl::mathop::+ {*}[dict values $count]]
set total_area [tcl::mathop::+ {*}[dict values $area]]

set shares {}
foreach flavor $flavors {
  if {$flavor eq "other" && [dict get $count other] == 0} {
    continue
  }
  lappend shares [format "%s %.1f%% of cells, %.1f%% of area" $flavor \
    [percent [dict get $count $flavor] $total_count] [percent [dict get $area $flavor] $total_area]]
}
if {[llength $others] > 0} {
  lappend shares "other masters [join $others {, }]"
}
report threshold_mix "[join $shares {, }] ($total_count cells, [format %.1f $total_area] um2)"

# The specification counts cells, so both shares are held to the limit.
set slvt_cells [percent [dict get $count SLVT] $total_count]
set slvt_area [percent [dict get $area SLVT] $total_area]
verdict slvt_share [expr {$total_count > 0 && $slvt_cells <= 25.0 && $slvt_area <= 25.0}] \
  [format "SLVT %d of %d cells (%.1f%%), %.1f of %.1f um2 (%.1f%%), at most 25%%" \
    [dict get $count SLVT] $total_count $slvt_cells [dict get $area SLVT] $total_area $slvt_area]

# ROUTING LAYERS
# Every signal and clock net is read from its routed and special wires, and
# its pins. A via counts at the level of its upper metal.
set target_layer [dict get {mau_slice M5 mau M7} $design]
set top_level [[$tech findLayer $target_layer] getRoutingLevel]

proc shape_level {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [[$via getTopLayer] getRoutingLevel]
  }
  return [[$shape getTechLayer] getRoutingLevel]
}

proc box_level {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [[$via getTopLayer] getRoutingLevel]
  }
  return [[$box getTechLayer] getRoutingLevel]
}

set too_high {}
set highest 0
set routed 0
set shape_count 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set levels {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $iterator begin $wire
    while {[$iterator next $shape]} {
      lappend levels [shape_level $shape]
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      lappend levels [box_level $box]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend levels [box_level $box]
      }
    }
  }
  if {[llength $levels] == 0} {
    continue
  }
  incr shape_count [llength $levels]
  set net_highest [tcl::mathfunc::max {*}$levels]
  if {$net_highest > $highest} {
    set highest $net_highest
  }
  if {$net_highest > $top_level} {
    lappend too_high [$net getName]
  }
}
set highest_name none
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $highest} {
    set highest_name [$layer getName]
  }
}
verdict routing_layers [expr {$routed > 0 && [llength $too_high] == 0}] \
  "$routed routed signal and clock nets, $shape_count shapes, highest $highest_name, limit $target_layer, [llength $too_high] nets above it [lrange $too_high 0 2]"

# PLACEMENT
set unplaced {}
set loose {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    if {![$inst isFixed]} {
      lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
  }
}
verdict placed [expr {[llength $unplaced] == 0}] \
  "[llength [$block getInsts]] instances, [llength $unplaced] unplaced [lrange $unplaced 0 2]"
verdict macros_fixed [expr {$macro_count > 0 && [llength $loose] == 0}] \
  "$macro_count macros, [llength $loose] not fixed [lrange $loose 0 2]"

# UTILIZATION
# Fill and decaps are left out, taps counted with the cells.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set inst_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
  } else {
    set cell_area [expr {$cell_area + $inst_area}]
  }
}
set free_area [expr {$core_area - $macro_area}]
report utilization [format "cells and taps %.1f um2 over %.1f um2 of core outside the macros, %.1f%%, or %.1f%% with the macros over the whole core" \
  $cell_area $free_area [percent $cell_area $free_area] [percent [expr {$cell_area + $macro_area}] $core_area]]

# CLOCK ARRIVAL
# Insertion and skew count flat across both levels, so this level's figures
# are reported and not judged. Sinks are the rising-edge registers. Macro
# clock pins, the slices' taps among them at the top, are listed apart, and
# clock gates are left out. A register of a generated clock is also listed
# under its master clock, so each arrival is read for its own clock by name.
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    return [list [expr {$early - $rise}] [expr {$late - $rise}]]
  }
  return {}
}

if {![file exists $parasitics]} {
  verdict clock_arrival 0 "no parasitics at $parasitics"
} else {
  set ::clock_tree_built 1
  read_sdc constraints/$design.sdc
  set_propagated_clock [all_clocks]
  read_spef $parasitics
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set late {}
    set early {}
    set macro_late {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set arrival [clock_arrival $pin $clock]
      if {[llength $arrival] != 2} {
        continue
      }
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend macro_late [lindex $arrival 1]
      } else {
        lappend early [lindex $arrival 0]
        lappend late [lindex $arrival 1]
      }
    }
    if {[llength $late] == 0} {
      report clock_$name "no register sinks"
      continue
    }
    set first [tcl::mathfunc::min {*}$late]
    set latest [tcl::mathfunc::max {*}$late]
    set detail [format "%d register clock pins at %s, late arrival %.1f to %.1f ps (skew %.1f ps), earliest early arrival %.1f ps" \
      [llength $late] $corner $first $latest [expr {$latest - $first}] [tcl::mathfunc::min {*}$early]]
    if {[llength $macro_late] > 0} {
      append detail [format ", %d macro clock pins %.1f to %.1f ps late" \
        [llength $macro_late] [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late]]
    }
    report clock_$name $detail
  }
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
