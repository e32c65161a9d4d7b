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

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# SCAN CHAINS
# Flops are chained in the order of a snake through bands of rows, so each
# scan wire runs to a neighbour, and the order is cut into equal chains.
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
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  # A chain must not end on the first stage of a synchronizer.
  if {[llength $members] > 1 && [string match $scan_no_tail [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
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
    # Top chain k goes on into chain k mod 4 of slice k/4.
    set slice_input [[$block findInst u_slice[expr {$chain / 4}]] findITerm scan_in\[[expr {$chain % 4}]\]]
    $slice_input disconnect
    $slice_input connect $previous
  }
}
puts "scan chains: [llength $flops] flops in $scan_chains chains of up to $chain_length"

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
