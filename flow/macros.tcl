set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

if {$design eq "mau_slice"} {
  # MATCH MACROS
  # One row along the north edge, which faces the band. Macro 2w+h holds
  # half h of way w, so each way is a pair: the first is mirrored so that
  # both pin edges face the channel between them, where the way's compare
  # logic sits below.
  set rams [instances_of $block $match_macro]
  set x [expr {$core_left + $macro_edge_gap}]
  set y [expr {$core_top - $ram_height}]
  foreach {first second} $rams {
    place_macro -macro_name $first -location [list $x $y] -orientation MY
    set x [expr {$x + $ram_width + $macro_pin_channel}]
    place_macro -macro_name $second -location [list $x $y] -orientation R0
    set x [expr {$x + $ram_width + $macro_back_gap}]
  }
} else {
  # SLICES
  # Slices 0 and 1 stand on the south edge, 2 and 3 on the north edge
  # mirrored, so that every slice turns its macro row and north pins to the
  # band.
  set slices [instances_of $block $slice_master]
  foreach name $slices {
    set index [string index [regsub {.*u_slice} $name {}] 0]
    set column [expr {$index % 2}]
    set x [expr {$core_left + $strip_width + $column * ($slice_width + $slice_channel)}]
    if {$index < 2} {
      place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0
    } else {
      place_macro -macro_name $name -location [list $x [expr {$core_top - $slice_height}]] -orientation MX
    }
  }
  set band_bottom [expr {$core_bottom + $slice_height}]
  set band_top [expr {$core_top - $slice_height}]

  # CONTEXT MACROS
  # Both tables' contexts at the west end of the band, pins east towards
  # the key, hash and remap logic.
  set contexts [instances_of $block $context_macro]
  set context [$db findMaster $context_macro]
  set context_width [expr {double([$context getWidth]) / $dbu}]
  set context_height [expr {double([$context getHeight]) / $dbu}]
  set x [expr {$core_left + $context_offset}]
  set y [expr {($band_bottom + $band_top) / 2 - $context_height - $context_gap / 2}]
  foreach name $contexts {
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    set y [expr {$y + $context_height + $context_gap}]
  }

  # ACTION BANKS
  # Eight banks in one row across the middle of the band, east of the
  # dispatch column and mirrored in pairs so that each pair's pins share a
  # channel. Fetch and config take the gap between banks 3 and 4, and
  # output control the east end.
  set banks [instances_of $block $bank_macro]
  set bank [$db findMaster $bank_macro]
  set bank_width [expr {double([$bank getWidth]) / $dbu}]
  set bank_height [expr {double([$bank getHeight]) / $dbu}]
  set pairs [expr {[llength $banks] / 2}]
  set x [expr {$core_left + $context_offset + $context_width + $dispatch_width}]
  set y [expr {($band_bottom + $band_top - $bank_height) / 2}]
  set pair 0
  foreach {first second} $banks {
    place_macro -macro_name $first -location [list $x $y] -orientation MY
    set x [expr {$x + $bank_width + $bank_pin_channel}]
    place_macro -macro_name $second -location [list $x $y] -orientation R0
    incr pair
    set x [expr {$x + $bank_width + ($pair == $pairs / 2 ? $bank_middle_gap : $bank_back_gap)}]
  }
  puts [format "band: %.1f um tall, output control %.1f um wide at the east end" \
    [expr {$band_top - $band_bottom}] [expr {$core_right - $x + $bank_back_gap}]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
