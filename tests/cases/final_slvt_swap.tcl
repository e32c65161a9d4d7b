read_db $::env(CASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# SHARE TO RAISE
# With CASE_SHARE=cells, LVT cells are swapped in database order until SLVT
# passes 30% of the count. With area, the largest go first until SLVT passes
# 30% of the area, which leaves the count under 25%.
set share cells
if {[info exists ::env(CASE_SHARE)]} {
  set share $::env(CASE_SHARE)
}

proc cell_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# CELLS BY FLAVOUR
set lvt {}
set total_count 0
set total_area 0.0
set slvt_count 0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr total_count
  set total_area [expr {$total_area + [cell_area $master]}]
  set name [$master getName]
  if {[string match *_SL $name]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + [cell_area $master]}]
  } elseif {[string match *_L $name]} {
    lappend lvt [list [cell_area $master] $inst]
  }
}
if {$share eq "area"} {
  set lvt [lsort -real -decreasing -index 0 $lvt]
}

# SWAP TO SLVT
# Each swap keeps the footprint and pins, so wires stay connected.
foreach entry $lvt {
  if {$share eq "area" ? ($slvt_area > 0.30 * $total_area) : ($slvt_count > 0.30 * $total_count)} {
    break
  }
  set inst [lindex $entry 1]
  set master [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + [cell_area $master]}]
  }
}
puts [format "SLVT %d of %d cells, %.1f%% of the area" $slvt_count $total_count [expr {100 * $slvt_area / $total_area}]]
write_db $::env(CASE_OUTPUT)
