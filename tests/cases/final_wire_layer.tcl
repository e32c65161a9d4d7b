read_db $::env(CASE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LAYER ABOVE THE LIMIT
set layer [$tech findLayer [dict get {mau_slice M6 mau M8} $::env(DESIGN)]]

# EXTRA SEGMENT
# The first routed signal net gets a 2 um segment on that layer, appended to
# its routing at the middle of its extent.
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    break
  }
}
set wire [$net getWire]
set box [$wire getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint [$box xMin] $y
$encoder addPoint [expr {[$box xMin] + 2 * [$block getDbUnitsPerMicron]}] $y
$encoder end
puts "net [$net getName] wired on [$layer getName]"
write_db $::env(CASE_OUTPUT)
