source [file dirname [info script]]/setup.tcl

read_db $build_dir/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE AND TIE
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie]
set scan_tie [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $scan_tie

# FLOP SWAP
# The odb swap refuses masters with other pins, so each plain flop is
# replaced by a scan flop of the same name on the same nets. Both drive QN,
# so the polarity is kept. SI stays on the tie until the chains are stitched
# after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(.*)$} $master_name -> flavor]} {
    continue
  }
  set name [$inst getName]
  if {[string match $scan_exclude $name]} {
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $scan_tie
  incr swapped
}
puts "scan swap: $swapped flops"

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* $master_name] && ![string match ICG* $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain] > 0} {
  puts "scan swap: [llength $plain] registers left without scan, such as [lrange $plain 0 4]"
}

write_db $build_dir/2_scan.odb
