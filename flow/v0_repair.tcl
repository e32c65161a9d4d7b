source [file dirname [info script]]/setup.tcl

# V0 ENCLOSURE REPAIR
# A cell's V0 cut must keep M1 flush with it on one side at least. Where
# the router laid M1 jumpers or via enclosures against a pin on both sides
# of such a cut, merged M1 closes it in (flow/v0_spots.py lists those cuts
# from the GDS of the routed repair). Each net of the cells at a listed cut
# loses its wires, an M1 blockage keeps the router off the columns beside
# the cut, and the nets are routed again. The blockages are removed before
# the database is written, so the final layout carries none of them.
read_db $build_dir/6_eco.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m1 [[ord::get_db_tech] findLayer M1]

set spots {}
set spots_file $build_dir/6_eco_v0.txt
set channel [open $spots_file]
foreach line [split [read $channel] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line x y
  lappend spots [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $channel
puts "v0 repair: [llength $spots] closed cuts in $spots_file"

# Only the level's own cells count: a cut inside a block instance is the
# block's own run's to repair.
set own_spots {}
set nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach spot $spots {
    lassign $spot x y
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    if {$spot ni $own_spots} {
      lappend own_spots $spot
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
}
puts "v0 repair: [llength $own_spots] of them in this level's cells"

if {[llength $own_spots] > 0} {
  # Each blockage reaches 36 nm (one M1 column) past the cut's left and
  # right sides, and 27 nm past its top and bottom.
  set reach_x [expr {round(0.045 * $dbu)}]
  set reach_y [expr {round(0.036 * $dbu)}]
  set blockages {}
  foreach spot $own_spots {
    lassign $spot x y
    lappend blockages [odb::dbObstruction_create $block $m1 \
      [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
  }
  puts "v0 repair: [llength $nets] nets rerouted: [lmap n $nets {$n getName}]"

  set bottom_layer $min_routing_layer
  if {[info exists channel_layer]} {
    set bottom_layer $channel_layer
  }
  # The nets are guided on M2 and up: the channel layer's capacity limits
  # of the first route are not set here, and these are logic nets.
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/6_v0_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $max_routing_layer
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

write_db $build_dir/6_v0.odb
