source flow/setup.tcl

# STAGE AND CORNER
# place checks the placed database with estimated wires and ideal clocks,
# route the routed one with its extracted parasitics and built tree, and
# final the filled database after the routed repair. Setup is judged at SS
# with the layout checks, and a routed stage's hold again at FF in a
# session of its own (CORNER=FF), where only hold is judged.
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set database [dict get {place 4_place.odb route 6_route.odb final 6_final.odb} $stage]
set routed [expr {$stage ne "place"}]
if {$corner ni {SS FF} || ($corner eq "FF" && !$routed)} {
  puts "FLOW CHECK FAIL $design $stage: no checks at corner $corner"
  exit 1
}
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
# A miss that signoff/pending lists under flow_LEVEL_CHECK (placement) or
# flow_LEVEL_STAGE_CHECK is reported and does not fail, as long as it is no
# worse than the figure that opens the row: a slack in ps, or a count of
# router violations.
set pending {}
set handle [open signoff/pending]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)\s*(.*)$} $line -> key rest]} {
    dict set pending $key $rest
  }
}
close $handle

proc row_key {check} {
  global design stage
  if {$stage eq "place"} {
    return flow_${design}_$check
  }
  return flow_${design}_${stage}_$check
}

# $value is a slack, or minus a violation count, so greater is better.
proc judge {check value detail {unit ps}} {
  global pending
  set key [row_key $check]
  if {$value >= 0} {
    verdict $check 1 $detail
  } elseif {![dict exists $pending $key]} {
    verdict $check 0 "$detail, not listed in signoff/pending"
  } elseif {![regexp "^(-?\[0-9\]+(?:\\.\[0-9\]+)?) $unit\\M" [dict get $pending $key] -> figure]} {
    verdict $check 0 "$detail, and the row $key does not open with a figure in $unit"
  } else {
    set listed [expr {$unit eq "ps" ? $figure : -$figure}]
    if {$value < $listed} {
      verdict $check 0 "$detail, worse than the $figure $unit that signoff/pending lists under $key"
    } else {
      puts "PENDING $check: $detail, listed in signoff/pending at $figure $unit"
    }
  }
}

if {$corner eq "SS"} {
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
if {$corner eq "SS"} {
  set worst [format %.1f [sta::worst_slack -max]]
  judge setup $worst "worst setup slack $worst ps after $stage at SS"
}

if {$routed} {
  set worst_hold [format %.1f [sta::worst_slack -min]]
  judge [expr {$corner eq "SS" ? "hold" : "hold_ff"}] $worst_hold "worst hold slack $worst_hold ps after $stage at $corner"
}

# ROUTER DRC
# The last count that detailed routing printed in the log of the last stage
# that routed. The routed repair routes again in each round it keeps, and
# the V0 enclosure repair routes only when it found cuts to clear, which
# its log states.
proc last_violation_count {log} {
  set violations -1
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    regexp {Number of violations = ([0-9]+)} $line -> violations
  }
  close $handle
  return $violations
}

if {$routed && $corner eq "SS"} {
  set route_log $build_dir/6_route.log
  if {$stage eq "final"} {
    set route_log $build_dir/6_v0.log
    set handle [open $route_log]
    set unrouted [regexp -line {^v0 repair: 0 of them in this level's cells$} [read $handle]]
    close $handle
    if {$unrouted} {
      set route_log $build_dir/6_eco.log
    }
  }
  set violations [last_violation_count $route_log]
  if {$violations < 0} {
    verdict drc 0 "no violation count in $route_log"
  } else {
    judge drc [expr {-$violations}] "$violations router violations in [file tail $route_log]" violations
  }
}

if {$failed > 0} {
  puts "FLOW CHECK FAIL $design $stage $corner: $failed failed"
  exit 1
}
puts "FLOW CHECK PASS $design $stage $corner"
