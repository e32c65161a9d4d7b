source [file dirname [info script]]/setup.tcl

read_db $build_dir/3_pdn.odb
read_sdc constraints/$design.sdc

# PARASITICS
source $platform_dir/setRC.tcl
# The platform's clock wire is much more resistive than M5, where the tree
# will run.
set_wire_rc -clock -layer M5
# At the top, the long nets cross the slices, where only M6 and M7 are free.
if {[info exists signal_wire_layer]} {
  set_wire_rc -signal -layer $signal_wire_layer
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# OUTPUT STAGE FENCE
# The flops that out_ready reaches in the cycle it arrives are fenced in a
# square at the pin, because the wire to them is all of the top's share of
# that path.
if {[info exists ready_cells]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pin_box [[lindex [[$block findBTerm out_ready] getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set side [expr {round($ready_fence_size * $dbu)}]
  set row [expr {round($row_height * $dbu)}]
  set bottom [expr {[$core yMin] + (($pin_y - $side / 2 - [$core yMin]) / $row) * $row}]
  set fence [odb::dbRegion_create $block ready_fence]
  $fence setRegionType EXCLUSIVE
  odb::dbBox_create $fence [expr {[$core xMax] - $side}] $bottom [$core xMax] [expr {$bottom + $side}]
  set fenced 0
  foreach inst [$block getInsts] {
    if {[string match $ready_cells [$inst getName]]} {
      $fence addInst $inst
      incr fenced
    }
  }
  if {$fenced == 0} {
    error "no cell matches $ready_cells"
  }
  puts "output stage fence: $fenced cells in $ready_fence_size um at the out_ready pin"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# SCAN CHAINS
# Flops are chained in the order of a snake through bands of rows, so each
# scan wire runs to a neighbour, and the order is cut into equal segments.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_rows * $row_height * $dbu)}]
set die_right [[$block getDieArea] xMax]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  if {$row % 2} {
    set x [expr {$die_right - $x}]
  }
  lappend keyed [list [expr {wide($row) * $die_right + $x}] $inst]
}
set flops {}
foreach entry [lsort -integer -index 0 $keyed] {
  lappend flops [lindex $entry 1]
}
set chain_length [expr {int(ceil(double([llength $flops]) / $scan_chains))}]
set segments {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend segments [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
}

# Top chain k enters chain k mod 4 of slice k/4 straight from its port, as
# in the RTL, and the top's segment follows that slice chain's scan_out pin
# to the port. Each chain takes the segment and direction that keep the two
# long wires short, from the slice pin to the first flop and from the last
# flop to the port.
proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc segment_wires {chain segment} {
  global chain_starts chain_ends segments
  set first [center [lindex $segments $segment 0]]
  set last [center [lindex $segments $segment end]]
  set start [lindex $chain_starts $chain]
  set end [lindex $chain_ends $chain]
  set forward [expr {[distance $start $first] + [distance $last $end]}]
  set backward [expr {[distance $start $last] + [distance $first $end]}]
  return [list [expr {min($forward, $backward)}] [expr {$backward < $forward}]]
}

set chain_segments {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_segments $chain
}
if {$design eq "mau"} {
  set chain_starts {}
  set chain_ends {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set slice [$block findInst u_slice[expr {$chain / 4}]]
    lappend chain_starts [center [$slice findITerm scan_out\[[expr {$chain % 4}]\]]]
    lappend chain_ends [center [$block findBTerm scan_out\[$chain\]]]
  }
  # Segment swaps while they shorten the wires
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 0} {$first < $scan_chains} {incr first} {
      for {set second [expr {$first + 1}]} {$second < $scan_chains} {incr second} {
        set first_segment [lindex $chain_segments $first]
        set second_segment [lindex $chain_segments $second]
        set kept [expr {[lindex [segment_wires $first $first_segment] 0] + [lindex [segment_wires $second $second_segment] 0]}]
        set swapped [expr {[lindex [segment_wires $first $second_segment] 0] + [lindex [segment_wires $second $first_segment] 0]}]
        if {$swapped < $kept} {
          lset chain_segments $first $second_segment
          lset chain_segments $second $first_segment
          set improved 1
        }
      }
    }
  }
}

set long_wires 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $segments [lindex $chain_segments $chain]]
  if {$design eq "mau"} {
    lassign [segment_wires $chain [lindex $chain_segments $chain]] wires reversed
    set long_wires [expr {$long_wires + $wires}]
    if {$reversed} {
      set members [lreverse $members]
    }
  }
  # A chain must not end on the first stage of a synchronizer.
  if {[llength $members] > 1 && [string match $scan_no_tail [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  if {$design eq "mau_slice"} {
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  } else {
    # The slice pin leaves the net towards the port, which placement may
    # already have buffered, for a net of its own.
    set slice_output [[$block findInst u_slice[expr {$chain / 4}]] findITerm scan_out\[[expr {$chain % 4}]\]]
    set toward_port [$slice_output getNet]
    set previous [odb::dbNet_create $block scan_slice_out_$chain]
    $slice_output disconnect
    $slice_output connect $previous
  }
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  if {$design eq "mau_slice"} {
    # The chain ends on the buffer that synthesis put on scan_out.
    set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set driver_input [$driver findITerm A]
    $driver_input disconnect
    $driver_input connect $previous
  } else {
    # A buffer beside the last flop takes the slice pin's place on the net
    # towards the port, which keeps that wire off the flop's functional net.
    set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $toward_port
    $driver setLocation {*}[[lindex $members end] getLocation]
    $driver setPlacementStatus PLACED
  }
}
puts "scan chains: [llength $flops] flops in $scan_chains chains of up to $chain_length"
if {$design eq "mau"} {
  puts [format "scan chains: %.0f um from the slice pins to the first flops and from the last flops to the ports, segments %s" \
    [expr {double($long_wires) / $dbu}] $chain_segments]
}

# Ties left without loads by the stitching
set idle_ties {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      lappend idle_ties $inst $net
    }
  }
}
foreach {inst net} $idle_ties {
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# The port buffers of the chains join the supply nets.
global_connect

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v

# REPORTS
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

# TIGHT STAGES
if {$design eq "mau_slice"} {
  # Edge 6, the match compare from the macros' read data
  set match_reads [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name == $match_macro"] -filter "direction == output"]
  report_checks -path_delay max -through $match_reads -group_path_count 5 -digits 1 -format full_clock_expanded > $reports/4_place_edge6_match.rpt
} else {
  # Edge 3, remap and dispatch into the probe registers
  # The probe registers are found behind the slices' probe pins, past any
  # buffers that repair put in between.
  set probe_registers {}
  foreach slice [get_cells -filter "ref_name == $slice_master"] {
    foreach pin [get_pins -of_objects $slice -filter "direction == input && name =~ probe_*"] {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      while {[llength $driver] == 1 && [regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $driver] ref_name]]} {
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]] -filter "direction == output"]
      }
      lappend probe_registers {*}[get_cells -of_objects $driver]
    }
  }
  set probe_data [get_pins -of_objects [lsort -unique $probe_registers] -filter "name == D"]
  report_checks -path_delay max -from [all_registers -clock_pins] -to $probe_data -group_path_count 5 -digits 1 -format full_clock_expanded > $reports/4_place_edge3_dispatch.rpt
  # Edge 8, action remap into the bank address pins
  set bank_address [get_pins -of_objects [get_cells -filter "ref_name == $bank_macro"] -filter "name =~ addr_in*"]
  report_checks -path_delay max -to $bank_address -group_path_count 5 -digits 1 -format full_clock_expanded > $reports/4_place_edge8_action.rpt
}

# CONGESTION
global_route -allow_congestion -congestion_report_file $reports/4_place_congestion.rpt
