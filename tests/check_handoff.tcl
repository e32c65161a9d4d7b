proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design [setting DESIGN ""]
set sdc_file [setting SDC constraints/$design.sdc]
set liberty_files [setting LIBERTY_FILES ""]
set signoff_dir [string trimleft [setting SIGNOFF_DIR /opt/signoff] /]

# VERDICTS
# Every item gets a line. One that an earlier failure kept from running is
# written as a failure.
set expected {inputs paths signoff link sdc}
set verdicts {}

proc verdict {state name detail} {
  lappend ::verdicts [list $state $name]
  puts "$state $name: $detail"
}

proc finish {} {
  set given [lmap line $::verdicts { lindex $line 1 }]
  foreach name $::expected {
    if {$name ni $given} {
      verdict FAIL $name "not checked, because an earlier step failed"
    }
  }
  set failed [llength [lsearch -all -index 0 $::verdicts FAIL]]
  puts "[expr {[llength $::verdicts] - $failed}] passed, $failed failed"
  exit [expr {$failed > 0}]
}

# INPUTS
# The session runs in the level's hand-off folder.
set folder [pwd]
set missing {}
if {$design eq ""} {
  lappend missing "DESIGN (empty)"
}
if {![llength $liberty_files]} {
  lappend missing "LIBERTY_FILES (empty)"
}
foreach file [concat [list $design.v $sdc_file] $liberty_files] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  verdict FAIL inputs "missing or empty in $folder: [join $missing {, }]"
  finish
}
verdict PASS inputs "$design.v, $sdc_file and [llength $liberty_files] libraries, in $folder"

# FILES OF THE FOLDER
proc folder_files {dir} {
  set found {}
  foreach path [lsort [glob -nocomplain -directory $dir -tails * .*]] {
    if {$path in {. ..}} {
      continue
    }
    set full [file join $dir $path]
    if {[file type $full] eq "directory"} {
      lappend found {*}[lmap inner [folder_files $full] { file join $path $inner }]
    } else {
      lappend found $path
    }
  }
  return $found
}
set files [folder_files .]

# grep exits 1 when nothing matches, and 2 on an error.
proc matching_lines {options patterns files} {
  set arguments $options
  foreach pattern $patterns {
    lappend arguments -e $pattern
  }
  if {[catch {exec grep -n -H {*}$arguments -- {*}$files} text]} {
    if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 1} {
      return {}
    }
    error "grep failed: $text"
  }
  return [split [string trimright $text \n] \n]
}

# PATHS OUTSIDE THE FOLDER
# Every file is read as text, except those that grep finds binary (the GDS).
# A source line must name a file of the folder by a path below it.
set outside {}
foreach file $files {
  if {[file type $file] ne "file"} {
    lappend outside "$file is a [file type $file]"
  }
}
if {[catch {
  lappend outside {*}[matching_lines {-I -E} [list \
    {(^|[^[:alnum:]_.\\*/:$-])/[[:alnum:]_.~+-]} \
    {(^|[^[:alnum:]_.\\*$-])\.\.(/|$|[^[:alnum:]_.])}] $files]
  foreach file $files {
    if {[file extension $file] ni {.sdc .tcl}} {
      continue
    }
    set handle [open $file]
    set number 0
    foreach line [split [read $handle] \n] {
      incr number
      if {![regexp {^\s*source\s+(.*)$} $line -> words]} {
        continue
      }
      set sourced [lindex $words end]
      if {[file pathtype $sourced] ne "relative" || ".." in [file split $sourced] || ![file isfile $sourced]} {
        lappend outside "$file:$number:$line"
      }
    }
    close $handle
  }
} message]} {
  verdict FAIL paths $message
  finish
}
set outside [lsort -unique $outside]
if {[llength $outside]} {
  set shown [lmap line [lrange $outside 0 4] { string range $line 0 159 }]
  verdict FAIL paths "paths outside the folder ([llength $outside]): [join $shown { | }]"
} else {
  verdict PASS paths "[llength $files] files name no absolute path, no .. and source only files of the folder"
}

# SIGN-OFF COMMAND
# Its folder and its SDC procs are searched for by name, since the command
# is installed where this check runs and its files would load.
if {[catch {
  set named [matching_lines {-a -F -o} [list $signoff_dir at_mean_arrival mean_clock_arrival] $files]
} message]} {
  verdict FAIL signoff $message
  finish
}
foreach file $files {
  if {[string first $signoff_dir $file] >= 0} {
    lappend named "$file (copied from the sign-off command)"
  }
}
if {[llength $named]} {
  verdict FAIL signoff "names of /$signoff_dir or its SDC procs ([llength $named]): [join [lrange $named 0 4] { | }]"
} else {
  verdict PASS signoff "no file names /$signoff_dir, at_mean_arrival or mean_clock_arrival"
}

# LINK
if {[catch {
  foreach file $liberty_files {
    read_liberty $file
  }
  read_verilog $design.v
  link_design $design
} message]} {
  verdict FAIL link $message
  finish
}
verdict PASS link "$design.v linked, [llength [get_cells *]] instances"

# CONSTRAINTS
# Warnings are collected while the SDC is read, objects not found among them.
utl::teeStringBegin
set failed [catch {read_sdc $sdc_file} message]
set text [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^(?:\[WARNING|\[ERROR|Warning|Error).*$} $text]
if {$failed} {
  verdict FAIL sdc "$sdc_file stopped: [join [concat [lrange $warnings 0 4] [list $message]] { | }]"
} elseif {[llength $warnings]} {
  verdict FAIL sdc "$sdc_file gave warnings ([llength $warnings]): [join [lrange $warnings 0 4] { | }]"
} else {
  verdict PASS sdc "$sdc_file read with no warning, clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
}

finish
