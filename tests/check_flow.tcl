source flow/setup.tcl

set database $build_dir/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
read_sdc constraints/$design.sdc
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
  global pending design
  return [expr {[lsearch -exact $pending flow_${design}_$check] >= 0}]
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
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists signal_wire_layer]} {
  set_wire_rc -signal -layer $signal_wire_layer
}
estimate_parasitics -placement
# The kit's Liberty gives times in ps.
set worst [sta::worst_slack -max]
set worst_ps [format %.1f $worst]
if {$worst >= 0} {
  verdict setup 1 "worst setup slack $worst_ps ps at placement"
} elseif {[listed setup]} {
  puts "PENDING setup: worst setup slack $worst_ps ps at placement, listed in signoff/pending"
} else {
  verdict setup 0 "worst setup slack $worst_ps ps at placement, not listed in signoff/pending"
}

if {$failed > 0} {
  puts "FLOW CHECK FAIL $design: $failed failed"
  exit 1
}
puts "FLOW CHECK PASS $design"
