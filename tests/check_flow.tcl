source flow/setup.tcl

# STAGE
# place checks the placed database with estimated wires and ideal clocks,
# route the routed one with its extracted parasitics and built tree, and
# final the filled database after the routed repair.
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set database [dict get {place 4_place.odb route 6_route.odb final 6_final.odb} $stage]
set routed [expr {$stage ne "place"}]
set database $build_dir/$database
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc constraints/$design.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

set failed 0
proc verdict {name ok detail} {
  global failed
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# PENDING ROWS
# A miss that signoff/pending lists under flow_LEVEL_CHECK is reported and
# does not fail.
set pending {}
set handle [open signoff/pending]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)} $line -> key]} {
    lappend pending $key
  }
}
close $handle
proc listed {check} {
  global pending design stage
  set key flow_${design}_$check
  if {$stage ne "place"} {
    set key flow_${design}_${stage}_$check
  }
  return [expr {[lsearch -exact $pending $key] >= 0}]
}

proc judge {check value detail} {
  if {$value >= 0} {
    verdict $check 1 $detail
  } elseif {[listed $check]} {
    puts "PENDING $check: $detail, listed in signoff/pending"
  } else {
    verdict $check 0 "$detail, not listed in signoff/pending"
  }
}

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
set legal [expr {![catch {check_placement} message]}]
verdict legal $legal "check_placement [expr {$legal ? {is clean} : $message}]"

# MACROS
set die [$block getDieArea]
set outside {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] || ![$inst isFixed]} {
    lappend outside [$inst getName]
  }
}
verdict macros [expr {[llength $outside] == 0}] "macros outside the die or not fixed: [llength $outside] [lrange $outside 0 3]"

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
verdict supplies [expr {[llength $unconnected] == 0}] "unconnected supply pins: [llength $unconnected] [lrange $unconnected 0 3]"
foreach net {VDD VSS} {
  set clean [expr {![catch {check_power_grid -net $net} message]}]
  verdict grid_$net $clean "check_power_grid $net"
}

# SLACK
# The kit's Liberty gives times in ps.
if {$routed} {
  read_spef $build_dir/[file rootname [file tail $database]].spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists signal_wire_layer]} {
    set_wire_rc -signal -layer $signal_wire_layer
  }
  estimate_parasitics -placement
}
set worst [format %.1f [sta::worst_slack -max]]
judge setup $worst "worst setup slack $worst ps after $stage at SS"

if {$routed} {
  set worst_hold [format %.1f [sta::worst_slack -min]]
  judge hold $worst_hold "worst hold slack $worst_hold ps after $stage at SS"

  # ROUTER DRC
  # The last count that detailed routing printed in the stage's log. The
  # routed repair routes again in each round it keeps.
  set violations -1
  set route_log [dict get {route 6_route.log final 6_eco.log} $stage]
  set handle [open $build_dir/$route_log]
  foreach line [split [read $handle] "\n"] {
    regexp {Number of violations = ([0-9]+)} $line -> violations
  }
  close $handle
  if {$violations < 0} {
    verdict drc 0 "no violation count in $build_dir/$route_log"
  } else {
    judge drc [expr {-$violations}] "$violations router violations"
  }
}

if {$failed > 0} {
  puts "FLOW CHECK FAIL $design $stage: $failed failed"
  exit 1
}
puts "FLOW CHECK PASS $design $stage"
