set design $::env(DESIGN)
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/$design.tcl

# STAGE
# place checks the placed database against the floorplan and scan targets,
# final checks the scan items again on the final database, after the tree,
# routing and repair stages have rebuilt the scan_en tree, copied clock
# gates and padded scan paths for hold.
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
if {$stage ni {place final}} {
  puts "FAIL stage: no floorplan checks for stage $stage"
  exit 1
}
set database $build_dir/[dict get {place 4_place.odb final 6_final.odb} $stage]
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Follows a net through buffers and inverters to the pins that it feeds.
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Follows a net through buffers and inverters to every net that it reaches.
proc nets_through_buffers {net} {
  set reached [list $net]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        lappend reached $output
        lappend nets $output
      }
    }
  }
  return $reached
}

# Follows a pin's net back through buffers and inverters to its source net.
proc source_net {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# CELLS AND MACROS
set macros {}
set cells {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

if {$stage eq "place"} {
  # UTILIZATION
  set utilization [expr {$area / $core_area}]
  if {$design eq "mau_slice"} {
    verdict utilization [expr {abs($utilization - 0.63) <= $utilization_tolerance}] \
      [format "%.1f%% of a %.0f um2 core, target 63%% within %.0f points" [expr {100 * $utilization}] $core_area [expr {100 * $utilization_tolerance}]]
  } else {
    verdict utilization [expr {$utilization < 0.90}] [format "%.1f%% of a %.0f um2 core" [expr {100 * $utilization}] $core_area]
  }

  # OUTLINE
  if {$design eq "mau"} {
    set ratio [expr {double([$die dy]) / [$die dx]}]
    verdict outline [expr {abs($ratio - 1.5) < 0.01}] [format "%.2f x %.2f um, height over width %.3f" [microns [$die dx]] [microns [$die dy]] $ratio]
  }

  # MACROS PLACED AND FIXED
  set loose {}
  foreach inst $macros {
    if {![$inst isFixed] || ![$die contains [[$inst getBBox] getBox]]} {
      lappend loose [$inst getName]
    }
  }
  verdict macros_fixed [expr {[llength $loose] == 0}] "[llength $macros] macros, loose or outside: [lrange $loose 0 3]"

  # KEEP-OUTS
  set intruders {}
  foreach macro $macros {
    if {$design eq "mau" && [[$macro getMaster] getName] eq $slice_master} {
      set halo_x 0
      set halo_y 0
    } else {
      set halo_x [expr {round($macro_halo_x * $dbu)}]
      set halo_y [expr {round($macro_halo_y * $dbu)}]
    }
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo_x}]
    set bottom [expr {[$box yMin] - $halo_y}]
    set right [expr {[$box xMax] + $halo_x}]
    set top [expr {[$box yMax] + $halo_y}]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $left && [$cell_box xMin] < $right && [$cell_box yMax] > $bottom && [$cell_box yMin] < $top} {
        lappend intruders "[$cell getName] at [$macro getName]"
      }
    }
  }
  verdict keep_outs [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a macro keep-out [lrange $intruders 0 2]"

  # MACRO ORIENTATION
  proc by_master {macros name} {
    set found {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $name} {
        lappend found [list [$inst getName] $inst]
      }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
  }
  proc paired {insts} {
    set problems {}
    foreach {first second} $insts {
      set first_box [$first getBBox]
      set second_box [$second getBBox]
      if {[$first getOrient] ne "MY" || [$second getOrient] ne "R0" || [$first_box xMax] >= [$second_box xMin]} {
        lappend problems "[$first getName] [$first getOrient], [$second getName] [$second getOrient]"
      }
    }
    return $problems
  }
  # Macros stand on the M4 track grid, so an edge may be up to a pitch off the core's.
  set snap [expr {round(0.048 * $dbu)}]
  if {$design eq "mau_slice"} {
    set rams [by_master $macros $match_macro]
    set problems [paired $rams]
    foreach ram $rams {
      if {abs([[$ram getBBox] yMax] - [$core yMax]) > $snap} {
        lappend problems "[$ram getName] off the north edge"
      }
    }
    verdict macro_orientation [expr {[llength $rams] == 8 && [llength $problems] == 0}] "[llength $rams] match macros, pin edges paired on channels, north row: [lrange $problems 0 2]"
  } else {
    set banks [by_master $macros $bank_macro]
    set problems [paired $banks]
    foreach context [by_master $macros $context_macro] {
      if {[$context getOrient] ne "MY"} {
        lappend problems "[$context getName] [$context getOrient]"
      }
    }
    set slices [by_master $macros $slice_master]
    foreach slice $slices {
      set index [string index [regsub {.*u_slice} [$slice getName] {}] 0]
      set box [$slice getBBox]
      if {$index < 2 && ([$slice getOrient] ne "R0" || abs([$box yMin] - [$core yMin]) > $snap)} {
        lappend problems "[$slice getName] [$slice getOrient] not R0 on the south edge"
      }
      if {$index >= 2 && ([$slice getOrient] ne "MX" || abs([$box yMax] - [$core yMax]) > $snap)} {
        lappend problems "[$slice getName] [$slice getOrient] not MX on the north edge"
      }
    }
    verdict macro_orientation [expr {[llength $banks] == 8 && [llength $slices] == 4 && [llength $problems] == 0}] \
      "[llength $banks] banks paired, contexts facing east, [llength $slices] slices: [lrange $problems 0 2]"

    # SLICE CHANNELS
    set widths {}
    foreach {west east} $slices {
      lappend widths [format %.2f [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]]
    }
    verdict slice_channels [expr {[llength $widths] == 2 && [tcl::mathfunc::max {*}$widths] <= 12.0 && [tcl::mathfunc::min {*}$widths] >= 0}] "channels $widths um, at most 12"
  }

  # PIN SIDES
  if {$design eq "mau_slice"} {
    set sides {hdr_in_* left hdr_out_* right out_free top key_* top probe_* top hit_* top act_* top clk top rst_n top}
  } else {
    set sides {in_header* left in_valid left in_tenant* left in_ready left out_header* right out_valid right out_tenant* right out_ready right s_axi_* bottom clk bottom}
  }
  set misplaced {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set side ""
    foreach {pattern wanted} $sides {
      if {[string match $pattern $name]} {
        set side $wanted
        break
      }
    }
    if {$side eq ""} {
      continue
    }
    incr counted
    set box [$bterm getBBox]
    switch $side {
      left {set ok [expr {[$box xMin] == [$die xMin]}]}
      right {set ok [expr {[$box xMax] == [$die xMax]}]}
      bottom {set ok [expr {[$box yMin] == [$die yMin]}]}
      top {set ok [expr {[$box yMax] == [$die yMax]}]}
    }
    if {!$ok} {
      lappend misplaced "$name not on $side"
    }
  }
  if {$design eq "mau"} {
    # AXI enters under the channel between slices 0 and 1, clk at the south-west corner.
    set channel_left [[[$block findInst u_slice0] getBBox] xMax]
    set channel_right [[[$block findInst u_slice1] getBBox] xMin]
    foreach bterm [$block getBTerms] {
      set box [$bterm getBBox]
      if {[string match s_axi_* [$bterm getName]] && ([$box xMin] < $channel_left || [$box xMax] > $channel_right)} {
        lappend misplaced "[$bterm getName] outside the channel"
      }
    }
    set clock_box [[$block findBTerm clk] getBBox]
    if {[microns [$clock_box xMin]] > $strip_width + $core_margin} {
      lappend misplaced "clk not at the south-west corner"
    }
  }
  verdict pin_sides [expr {$counted > 0 && [llength $misplaced] == 0}] "$counted pins by edge, [llength $misplaced] misplaced [lrange $misplaced 0 2]"

  # ROUTING LAYERS
  set target_layer [dict get {mau_slice M5 mau M7} $design]
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $target_layer] getRoutingLevel]
  set too_high {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {([$bterm getSigType] in {POWER GROUND}) ? ($design eq "mau_slice" && $level != $top_level) : ($level > $top_level)} {
          lappend too_high "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
          lappend too_high "[$net getName] wired on [[$shape getTechLayer] getName]"
          break
        }
      }
    }
  }
  verdict routing_layers [expr {$max_routing_layer eq $target_layer && [llength $too_high] == 0}] \
    "flow limit $max_routing_layer, target $target_layer: [lrange $too_high 0 2]"
}

# SCAN
set plain {}
set flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  } elseif {![string match $scan_exclude [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {[llength $plain] == 0 && [llength $flops] > 0}] "[llength $flops] scan flops, [llength $plain] plain [lrange $plain 0 2]"

set scan_enable [[$block findBTerm scan_en] getNet]
set stray {}
foreach flop $flops {
  if {[source_net [$flop findITerm SE]] ne $scan_enable} {
    lappend stray [$flop getName]
  }
}
verdict scan_enable [expr {[llength $stray] == 0}] "[llength $stray] SE pins not driven from scan_en [lrange $stray 0 2]"

# Every clock gate opens on scan_en, except the config clock's, which test
# mode holds open.
set test_mode ""
if {[$block findBTerm test_mode] ne "NULL"} {
  set test_mode [[$block findBTerm test_mode] getNet]
}
set gates 0
set stray {}
foreach inst $cells {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set source [source_net [$inst findITerm SE]]
  if {$source ne $scan_enable && !($source eq $test_mode && [string match *u_config_clock* [$inst getName]])} {
    lappend stray [$inst getName]
  }
}
verdict gate_enable [expr {$gates > 0 && [llength $stray] == 0}] "$gates clock gates, [llength $stray] with SE from neither scan_en nor, for the config clock, test_mode [lrange $stray 0 2]"

# Slice chains run from port to port. Top chain k enters chain k mod 4 of
# slice k/4 from port scan_in[k], and its own flops follow that slice
# chain's scan_out pin to port scan_out[k]. No chain may end on the first
# stage of a synchronizer.
set on_chain 0
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [[$block findBTerm scan_in\[$chain\]] getNet]
  set out_port [[$block findBTerm scan_out\[$chain\]] getNet]
  if {$design eq "mau_slice"} {
    set enters 1
    set net $in_port
  } else {
    set slice [$block findInst u_slice[expr {$chain / 4}]]
    set enters [expr {[source_net [$slice findITerm scan_in\[[expr {$chain % 4}]\]]] eq $in_port}]
    set net [[$slice findITerm scan_out\[[expr {$chain % 4}]\]] getNet]
  }
  set length 0
  set last ""
  while {1} {
    set next {}
    foreach load [loads_through_buffers $net] {
      if {[[$load getMTerm] getName] eq "SI"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      break
    }
    incr length
    set last [[lindex $next 0] getInst]
    set net [[$last findITerm QN] getNet]
  }
  if {$design eq "mau_slice"} {
    set ends [expr {[lsearch [lmap load [loads_through_buffers $net] {$load getNet}] $out_port] >= 0 || $net eq $out_port}]
    foreach iterm [$out_port getITerms] {
      if {[$iterm isOutputSignal] && [source_net [[$iterm getInst] findITerm A]] eq $net} {
        set ends 1
      }
    }
  } else {
    set ends [expr {[lsearch [nets_through_buffers $net] $out_port] >= 0}]
  }
  if {!$enters} {
    lappend broken "chain $chain does not enter its slice from scan_in\[$chain\]"
  } elseif {!$ends || $length == 0} {
    lappend broken "chain $chain after $length flops"
  } elseif {[string match $scan_no_tail [$last getName]]} {
    lappend broken "chain $chain ends on [$last getName]"
  }
  incr on_chain $length
}
verdict scan_chains [expr {[llength $broken] == 0 && $on_chain == [llength $flops]}] \
  "$scan_chains chains hold $on_chain of [llength $flops] scan flops [lrange $broken 0 2]"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
