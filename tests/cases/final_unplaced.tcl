read_db $::env(CASE_DB)
set block [ord::get_db_block]

# ONE CELL UNPLACED, ONE MACRO UNFIXED
set cell ""
set macro ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {$macro eq ""} {
      set macro $inst
    }
  } elseif {$cell eq "" && ![$master isFiller] && [$master getType] eq "CORE"} {
    set cell $inst
  }
}
$cell setPlacementStatus UNPLACED
$macro setPlacementStatus PLACED
puts "unplaced [$cell getName], unfixed [$macro getName]"
write_db $::env(CASE_OUTPUT)
