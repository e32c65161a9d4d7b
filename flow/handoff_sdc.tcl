source [file dirname [info script]]/setup.tcl

# VIEW CONSTRAINTS
# The view SDC and every file that it sources from the checkout. Earlier
# copies are removed first, so that a failed run leaves none behind.
set view_sdc constraints/${design}_view.sdc
set budgets_sdc constraints/${design}_budgets.sdc
set sdc_files {}
set pending [list $view_sdc]
while {[llength $pending]} {
  set pending [lassign $pending file]
  if {$file in $sdc_files} {
    continue
  }
  lappend sdc_files $file
  set handle [open $file]
  dict set sdc_text $file [read $handle]
  close $handle
  foreach line [split [dict get $sdc_text $file] \n] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file pathtype $sourced] eq "relative"} {
      lappend pending $sourced
    }
  }
}
if {$budgets_sdc ni $sdc_files} {
  error "$view_sdc does not source $budgets_sdc"
}

set out_dir $build_dir
if {[info exists ::env(OUT_DIR)]} {
  set out_dir $::env(OUT_DIR)
}
foreach file $sdc_files {
  file delete $out_dir/[file tail $file]
}

# CORNERS
# The reference register is chosen at SS, FF and TT together, each corner in
# a scene of its own. The memory macros' one view serves all three.
set corners [list $corner]
set scene_libraries [dict create $corner [lmap library [get_libs *] {get_name $library}]]
foreach other {SS FF TT} {
  if {$other in $corners} {
    continue
  }
  set known [lmap library [get_libs *] {get_name $library}]
  foreach flavor $threshold_flavors {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${other}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${other}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${other}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${other}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${other}_nldm_220123.lib
  }
  foreach view [dict get $macro_libs $other] {
    if {$view ni [dict get $macro_libs $corner]} {
      read_liberty $view
    }
  }
  set libraries {}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {$name ni $known || $name in $memory_macros} {
      lappend libraries $name
    }
  }
  dict set scene_libraries $other $libraries
  lappend corners $other
}
dict for {scene libraries} $scene_libraries {
  define_scene $scene -liberty $libraries
}

# REFERENCE REGISTERS
# The SPEF is read before the SDC, because the budgets' reference register
# is chosen while the SDC is read.
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
set start [clock milliseconds]
read_sdc $view_sdc
puts [format "view constraints read in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

proc scene_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] in scene $scene"
  }
  return [expr {($early + $late) / 2 - [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]}]
}

proc and_list {items} {
  if {[llength $items] < 2} {
    return [join $items]
  }
  return "[join [lrange $items 0 end-1] {, }] and [lindex $items end]"
}

# PLAIN BUDGETS
# The line that sources the sign-off command's SDC procs is dropped, and each
# variable set from at_mean_arrival is set to the clock and pin it returned.
set references {}
set removed {}
set generated {}
foreach file $sdc_files {
  set lines {}
  set header {}
  set changed 0
  foreach line [split [dict get $sdc_text $file] \n] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file pathtype $sourced] eq "absolute"} {
      lappend removed [list $file $sourced]
      set changed 1
      continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
      if {[dict exists $references $name]} {
        error "$name is set from at_mean_arrival twice"
      }
      if {![info exists ::$name]} {
        error "$file sets no $name"
      }
      set words [set ::$name]
      if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 1] ne $clock
          || [lindex $words 2] ne "-reference_pin"} {
        error "at_mean_arrival $clock gave '$words', not a clock and a reference pin"
      }
      set pin [lindex $words 3]
      set pin_name [get_full_name $pin]
      set arrivals [lmap scene $corners {format "%.1f ps at %s" [scene_arrival $pin $clock $scene] $scene}]
      dict set references $name [list $file $clock $pin_name]
      puts "$clock reference pin $pin_name, clock arrival [join $arrivals {, }]"
      lappend header \
        "# The port budgets of $clock refer to the clock pin" \
        "# $pin_name, whose register's" \
        "# largest distance from the mean arrival of $clock over [and_list $corners]" \
        "# is the smallest. Its clock arrives at [and_list $arrivals]."
      lappend lines "${indent}set $name [list [list -clock $clock -reference_pin $pin_name]]"
      set changed 1
      continue
    }
    lappend lines $line
  }
  if {$changed} {
    set header [linsert $header 0 \
      "# Generated by flow/handoff_sdc.tcl from $file and" \
      "# the final layout of $design (6_final.odb and 6_final.spef)."]
    dict set generated $file [join [concat $header {{}} $lines] \n]
  }
}

# CHECKS
set budget_references [lmap {name reference} $references {
  if {[lindex $reference 0] ne $budgets_sdc} continue
  set name
}]
if {[llength [lsearch -all -index 0 $removed $budgets_sdc]] != 1 || [llength $removed] != 1} {
  error "expected one source line of an absolute path, in $budgets_sdc, found: $removed"
}
if {$budget_references ne "outside" || [lindex [dict get $references outside] 1] ne "clk"} {
  error "expected 'set outside \[at_mean_arrival clk\]' once in $budgets_sdc, found: $references"
}
set removed_dir [file dirname [lindex $removed 0 1]]
foreach file $sdc_files {
  if {[dict exists $generated $file]} {
    set text [dict get $generated $file]
  } else {
    set text [dict get $sdc_text $file]
  }
  foreach line [split $text \n] {
    if {[string first $removed_dir $line] >= 0 || [regexp {at_mean_arrival|mean_clock_arrival} $line]
        || ([regexp {^\s*source\s+(\S+)} $line -> sourced] && [file pathtype $sourced] ne "relative")} {
      error "$file still depends on the sign-off command: $line"
    }
  }
}

# WRITE
file mkdir $out_dir
dict for {file text} $generated {
  set handle [open $out_dir/[file tail $file] w]
  puts -nonewline $handle $text
  close $handle
  puts "wrote $out_dir/[file tail $file]"
}
