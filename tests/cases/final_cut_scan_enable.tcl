read_db $::env(CASE_DB)
set block [ord::get_db_block]

# ONE FLOP AND ONE GATE
set flop_cut 0
set gate_cut 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {!$flop_cut && [string match SDFH* $master]} {
    [$inst findITerm SE] disconnect
    puts "SE of [$inst getName] left open"
    set flop_cut 1
  }
  if {!$gate_cut && [string match ICG* $master]} {
    [$inst findITerm SE] disconnect
    puts "SE of [$inst getName] left open"
    set gate_cut 1
  }
}

write_db $::env(CASE_OUTPUT)
