proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [string tolower [setting CORNER ""]]
set stage [setting STAGE 6_final]
set build [setting BUILD build]
set report_dir [setting REPORT_DIR $build/flat_timing/$corner]
set sdc_file [setting SDC constraints/mau.sdc]
set top mau
set slice_module mau_slice

# TARGETS
# Insertion and skew count every register and macro clock pin of both
# levels. Slack is judged on the paths that cross between the levels.
# Scan shift has no cfg_clk (test mode holds the config gate open), so
# its runs name only clk.
set insertion_limits [setting INSERTION_LIMITS {clk 650 cfg_clk 765}]
set skew_limit 120
set unannotated_limit 0.001       ;# fraction of the loaded drivers
set path_count 20
set between_classes {top_to_slice slice_to_top slice_to_slice}
set other_classes {inside_slice top_to_top}

# VERDICTS
# Every check that a run expects gets a line. One that an earlier failure
# kept from running is written as a failure.
set verdicts {}
set expected {inputs link parasitics constraints clock_sinks}
if {$corner eq "ss"} {
  set check setup
} else {
  set check hold
}
foreach clock [dict keys $insertion_limits] {
  lappend expected insertion_$clock skew_$clock
}
foreach class [concat $between_classes $other_classes] {
  lappend expected ${check}_$class
}
lappend expected unchanged

proc verdict {state name detail} {
  lappend ::verdicts [list $state $name $detail]
  puts "$state $name: $detail"
}

proc finish {} {
  set given [lmap line $::verdicts { lindex $line 1 }]
  foreach name $::expected {
    if {$name ni $given} {
      verdict FAIL $name "not measured, because an earlier step failed"
    }
  }
  set failed [llength [lsearch -all -index 0 $::verdicts FAIL]]
  set judged [expr {$failed + [llength [lsearch -all -index 0 $::verdicts PASS]]}]
  file mkdir $::report_dir
  set handle [open $::report_dir/summary.txt w]
  puts $handle "Flat timing of $::top, corner [string toupper $::corner], stage $::stage"
  foreach line $::verdicts {
    lassign $line state name detail
    puts $handle "$state $name: $detail"
  }
  if {$failed} {
    puts $handle "FAIL result: $failed of $judged checks failed"
  } else {
    puts $handle "PASS result: all $judged checks passed"
  }
  close $handle
  puts "summary written to $::report_dir/summary.txt"
  exit [expr {$failed > 0}]
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

if {$corner ni {ss ff}} {
  set report_dir [setting REPORT_DIR $build/flat_timing/unknown]
  verdict FAIL inputs "CORNER must be ss or ff, not '$corner'"
  finish
}

# INPUTS
set liberty_files [setting LIBERTY_FILES ""]
set files [dict create \
  top_netlist $build/$top/$stage.v \
  top_parasitics $build/$top/$stage.spef \
  slice_netlist $build/$slice_module/$stage.v \
  slice_parasitics $build/$slice_module/$stage.spef \
  constraints $sdc_file]
set missing {}
if {![llength $liberty_files]} {
  lappend missing "LIBERTY_FILES (empty)"
}
foreach file [concat [dict values $files] $liberty_files] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  verdict FAIL inputs "missing or empty: [join $missing {, }]"
  finish
}
verdict PASS inputs "[dict size $files] design files and [llength $liberty_files] libraries, stage $stage"

# The layouts are rebuilt beside this run, so a file that changes under it
# makes the run void.
set stamps [lmap file [dict values $files] { list $file [file mtime $file] [file size $file] }]

# LIBRARIES AND NETLISTS
if {[catch {
  foreach file $liberty_files {
    read_liberty $file
  }
  read_verilog [dict get $files slice_netlist]
  read_verilog [dict get $files top_netlist]
  link_design $top
} message]} {
  verdict FAIL link $message
  finish
}

# Physical-only cells (taps) have no timing view and no pins, so the link
# makes them empty black boxes. Any other cell without a view is unlinked.
set leaves 0
set physical 0
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  incr leaves
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $instance]]} {
    lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
  } else {
    incr physical
  }
}
set slice_names [lsort [lmap slice [get_cells * -filter "ref_name == $slice_module"] { get_full_name $slice }]]
set detail "$leaves leaf instances, [llength $slice_names] copies of $slice_module, $physical physical-only cells"
if {[llength $unlinked] || ![llength $slice_names]} {
  verdict FAIL link "$detail, [llength $unlinked] without a timing view: [lrange $unlinked 0 9]"
  finish
}
verdict PASS link "$detail, none unlinked"

# PARASITICS
# Each copy of the slice gets the slice's own parasitics under its path.
if {[catch {
  read_spef [dict get $files top_parasitics]
  foreach name $slice_names {
    read_spef -path $name [dict get $files slice_parasitics]
  }
} message]} {
  verdict FAIL parasitics $message
  finish
}

# An output that drives nothing has no wire and is left out of the count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unloaded 0
set unannotated {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {[llength $net]} {
    set others [get_pins -quiet -of_objects $net -filter "direction == input"]
  } else {
    set others {}
  }
  foreach other $others {
    if {![get_property $other is_hierarchical]} {
      incr loads
    }
  }
  if {$loads} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
set drivers [llength [get_pins -hierarchical * -filter "direction == output"]]
set fraction [expr {double([llength $unannotated]) / max($drivers, 1)}]
set detail "[llength $unannotated] of $drivers driving pins without parasitics\
  ([format %.3f [expr {100 * $fraction}]]%, limit [expr {100 * $unannotated_limit}]%),\
  $unloaded unloaded outputs not counted"
if {$fraction > $unannotated_limit} {
  verdict FAIL parasitics "$detail, first [lrange $unannotated 0 4]"
  finish
}
verdict PASS parasitics $detail

# CONSTRAINTS
# The tree is built, so the port budgets count from the mean arrival over
# every register of both levels, the slices' included.
set ::clock_tree_built 1
if {[catch {
  read_sdc $sdc_file
  # OpenSTA passes no rising edge through a clock gate whose test enable is
  # held at 1, so a shift run frees the ports named here: every scan flop's
  # shift and functional inputs are then timed at the shift clock.
  foreach port [setting FREE_PORTS ""] {
    unset_case_analysis [get_ports $port]
  }
  set_propagated_clock [all_clocks]
} message]} {
  verdict FAIL constraints $message
  finish
}
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  lappend references "$pin ($clock)"
}
verdict INFO constraints "$sdc_file, port budgets against [join $references {, }]"

# The clock pins are read by path iterator, which does not update timing.
report_worst_slack -max
report_worst_slack -min

# CLOCK SINKS
# Every figure is the late arrival of the rising source edge at a rising
# clock pin, with the late derate. Skew is the spread of those arrivals.
# This runs ahead of the path groups, which multiply the paths that each
# pin holds.
proc level {name} {
  set head [lindex [split $name /] 0]
  if {[string first / $name] > 0 && $head in $::slice_names} {
    return $head
  }
  return top
}

# A register whose output becomes a generated clock belongs to that clock's
# tree rather than to the sinks of its master, so it is listed apart and
# left out of insertion and skew.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set dividers {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach cell [get_fanin -to [get_property $clock sources] -flat -only_cells] {
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend dividers [get_full_name $cell]
      }
    }
  }
}

set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found 0
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \^max (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      set kind registers
      if {[get_property [[$pin instance] liberty_cell] is_memory]} {
        set kind macros
      } elseif {[get_full_name [$pin instance]] in $dividers} {
        set kind dividers
      }
      dict set arrivals $clock [list [level $name] $kind] $name [$path arrival]
      set found 1
    }
  }
  $paths finish
  if {!$found} {
    lappend unclocked $name
  }
}
set sinks [llength [all_registers -clock_pins]]
if {[llength $unclocked]} {
  verdict FAIL clock_sinks "[llength $unclocked] of $sinks register and macro clock pins have no propagated rising clock: [lrange $unclocked 0 4]"
} else {
  verdict PASS clock_sinks "$sinks register and macro clock pins, every one reached by a propagated rising clock,\
    dividers listed apart: [expr {[llength $dividers] ? [join $dividers {, }] : "none"}]"
}

file mkdir $report_dir
set handle [open $report_dir/clocks.rpt w]
puts $handle "Clock arrival at the sinks, corner [string toupper $corner], late, in ps\n"
puts $handle [format "%-8s %-10s %-9s %7s %8s  %-60s %8s  %s" clock level kind sinks earliest pin latest pin]
foreach clock [dict keys $insertion_limits] {
  if {![dict exists $arrivals $clock]} {
    verdict FAIL insertion_$clock "no sink of $clock found"
    verdict FAIL skew_$clock "no sink of $clock found"
    continue
  }
  set all {}
  foreach group [lsort [dict keys [dict get $arrivals $clock]]] {
    set pins [dict get $arrivals $clock $group]
    set order [lsort -real -stride 2 -index 1 $pins]
    lassign [lrange $order 0 1] first_pin first
    lassign [lrange $order end-1 end] last_pin last
    puts $handle [format "%-8s %-10s %-9s %7d %8s  %-60s %8s  %s" $clock {*}$group \
      [dict size $pins] [ps $first] $first_pin [ps $last] $last_pin]
    if {[lindex $group 1] ne "dividers"} {
      set all [dict merge $all $pins]
    }
  }
  if {![dict size $all]} {
    verdict FAIL insertion_$clock "only dividers among the sinks of $clock"
    verdict FAIL skew_$clock "only dividers among the sinks of $clock"
    continue
  }
  set order [lsort -real -stride 2 -index 1 $all]
  lassign [lrange $order 0 1] first_pin first
  lassign [lrange $order end-1 end] last_pin last
  puts $handle [format "%-8s %-10s %-9s %7d %8s  %-60s %8s  %s\n" $clock all all \
    [dict size $all] [ps $first] $first_pin [ps $last] $last_pin]

  set limit [dict get $insertion_limits $clock]
  set insertion [ps $last]
  set skew [ps [expr {$last - $first}]]
  set state INFO
  if {$corner eq "ss"} {
    set state [expr {$insertion <= $limit ? "PASS" : "FAIL"}]
  }
  verdict $state insertion_$clock "$insertion ps at $last_pin, limit $limit, over [dict size $all] sinks"
  if {$corner eq "ss"} {
    set state [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  }
  verdict $state skew_$clock "$skew ps, from [ps $first] at $first_pin to $insertion at $last_pin, limit $skew_limit"
}
close $handle

# PATH CLASSES
# A group for each pair of levels, so that every class keeps its own worst
# paths. The timer's -through on hierarchical pins also matches paths that
# stay inside a slice, so the groups use -from and -to only, and each path
# is classed afterwards by where it starts, ends and passes.
set top_cells [get_cells * -filter "ref_name != $slice_module"]
set top_starts [concat $top_cells [all_inputs -no_clocks]]
set top_ends [concat $top_cells [all_outputs]]
set slice_cells {}
foreach name $slice_names {
  set cells($name) [get_cells $name/*]
  lappend slice_cells {*}$cells($name)
}
group_path -name top_to_slice -from $top_starts -to $slice_cells
group_path -name slice_to_top -from $slice_cells -to $top_ends
group_path -name top_to_top -from $top_starts -to $top_ends
foreach name $slice_names {
  set others {}
  foreach other $slice_names {
    if {$other ne $name} {
      lappend others {*}$cells($other)
    }
  }
  group_path -name inside_$name -from $cells($name) -to $cells($name)
  if {[llength $others]} {
    group_path -name from_$name -from $cells($name) -to $others
  }
}

set delay [expr {$check eq "setup" ? "max" : "min"}]
set ends [find_timing_paths -path_delay $delay -group_path_count $path_count -sort_by_slack]

proc class_of {end} {
  set from [level [get_full_name [get_property $end startpoint]]]
  set to [level [get_full_name [get_property $end endpoint]]]
  if {$from eq "top" && $to eq "top"} {
    return top_to_top
  }
  if {$from eq "top"} {
    return top_to_slice
  }
  if {$to eq "top"} {
    return slice_to_top
  }
  if {$from ne $to} {
    return slice_to_slice
  }
  foreach point [get_property $end points] {
    if {[level [get_full_name [get_property $point pin]]] eq "top"} {
      return slice_to_slice
    }
  }
  return inside_slice
}

set classes {}
foreach end $ends {
  dict lappend classes [class_of $end] [list [get_property $end slack] $end]
}

# A slice output that reaches no slice endpoint through the top means there
# is no slice-to-slice path to time. Anything else that finds no path fails.
set slice_outputs {}
foreach name $slice_names {
  lappend slice_outputs {*}[get_pins $name/* -filter "direction == output"]
}
set reached [get_fanout -from $slice_outputs -flat -endpoints_only -trace_arcs enabled]
set into_slices [lsearch -all -inline -not -exact [lmap pin $reached { level [get_full_name $pin] }] top]

set handle [open $report_dir/classes.rpt w]
puts $handle "Worst $check paths by class, corner [string toupper $corner], in ps"
foreach class [concat $between_classes $other_classes] {
  set name ${check}_$class
  set found {}
  if {[dict exists $classes $class]} {
    set found [lsort -real -index 0 [dict get $classes $class]]
  }
  puts $handle "\n$class: [llength $found] paths\n"
  foreach entry [lrange $found 0 [expr {$path_count - 1}]] {
    lassign $entry slack end
    puts $handle [format "%9.2f  %s -> %s" $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }

  if {![llength $found]} {
    if {$class eq "slice_to_slice" && ![llength $into_slices]} {
      verdict PASS $name "no such path in the netlist: the [llength $reached] endpoints that the slice outputs reach are all in the top"
    } elseif {$class eq "slice_to_slice"} {
      verdict FAIL $name "no timed path, but [llength $into_slices] slice endpoints are reached from slice outputs"
    } else {
      verdict FAIL $name "no timed path found"
    }
    continue
  }
  lassign [lindex $found 0] slack end
  set detail "worst [format %.2f $slack] ps, [get_full_name [get_property $end startpoint]]\
    -> [get_full_name [get_property $end endpoint]]"
  if {$class in $between_classes} {
    verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}] $name $detail
  } else {
    verdict INFO $name $detail
  }
}
close $handle

# WORST PATHS BETWEEN LEVELS
set between {}
foreach class $between_classes {
  if {[dict exists $classes $class]} {
    lappend between {*}[dict get $classes $class]
  }
}
set worst [lrange [lsort -real -index 0 $between] 0 [expr {$path_count - 1}]]
set options {-format full_clock_expanded -fields {hier cap slew fanout} -digits 2}
sta::parse_report_path_options report_checks options full 0
sta::redirect_file_begin $report_dir/between_levels.rpt
sta::report_path_ends [lmap entry $worst { lindex $entry 1 }]
sta::redirect_file_end

# CROSSINGS
# The worst path through each slice port, over all four copies, so that
# every crossing shows up even where another one holds the worst paths of
# its class. Ports that only clock, reset or test the slice are left to
# the classes above.
file delete $report_dir/crossing_paths.rpt
set port_names {}
foreach pin [get_pins [lindex $slice_names 0]/*] {
  set port [regsub {\[[0-9]+\]$} [regsub {^.*/} [get_full_name $pin] {}] {}]
  if {$port ni {clk scan_en scan_in scan_out} && $port ni $port_names} {
    lappend port_names $port
  }
}
set handle [open $report_dir/crossings.rpt w]
puts $handle "Worst $check path through each slice port, corner [string toupper $corner], in ps\n"
puts $handle [format "%-18s %-4s %9s  %s" port dir slack path]
foreach port [lsort $port_names] {
  set pins {}
  foreach name $slice_names {
    lappend pins {*}[get_pins $name/$port*]
  }
  set direction [get_property [lindex $pins 0] direction]
  # Long start and end lists make the search slow, so the paths through the
  # pins are found alone and those that stay inside a slice are dropped.
  set end {}
  foreach candidate [find_timing_paths -path_delay $delay -through $pins -group_path_count $path_count -sort_by_slack] {
    if {[class_of $candidate] in $between_classes} {
      set end $candidate
      break
    }
  }
  if {$end eq {}} {
    puts $handle [format "%-18s %-4s %9s  %s" $port [string range $direction 0 2] none "no timed path"]
    continue
  }
  puts $handle [format "%-18s %-4s %9.2f  %s -> %s" $port [string range $direction 0 2] [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  # The next search frees this one's paths, so each is reported at once.
  sta::redirect_file_append_begin $report_dir/crossing_paths.rpt
  sta::report_path_ends [list $end]
  sta::redirect_file_end
}
close $handle

# INPUTS UNCHANGED
set changed {}
foreach stamp $stamps {
  lassign $stamp file time size
  if {![file exists $file] || [file mtime $file] != $time || [file size $file] != $size} {
    lappend changed $file
  }
}
if {[llength $changed]} {
  verdict FAIL unchanged "changed during the run: [join $changed {, }]"
} else {
  verdict PASS unchanged "no input changed during the run"
}

finish
