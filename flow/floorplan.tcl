source [file dirname [info script]]/setup.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set netlist $build_dir/1_synth.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
read_verilog $netlist
link_design $design
read_sdc constraints/$design.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054

# OUTLINE
if {$design eq "mau_slice"} {
  # The slice is as wide as its macro row and as tall as the area at the
  # target utilization needs, with room for the scan flops that replace
  # the plain ones after this stage.
  set macros {}
  set cell_area 0.0
  set flop_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      lappend macros $inst
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQNx1_* [$master getName]]} {
      incr flop_count
    }
  }
  set ram [$db findMaster $match_macro]
  set ram_width [expr {double([$ram getWidth]) / $dbu}]
  set ram_height [expr {double([$ram getHeight]) / $dbu}]
  set macro_area [expr {[llength $macros] * $ram_width * $ram_height}]
  set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
  set plain_flop [$db findMaster DFFHQNx1_ASAP7_75t_L]
  set scan_area [expr {$flop_count * double([$scan_flop getWidth] - [$plain_flop getWidth]) * [$plain_flop getHeight] / $dbu / $dbu}]

  set pairs [expr {[llength $macros] / 2}]
  set core_width [expr {2 * $macro_edge_gap + [llength $macros] * $ram_width + $pairs * $macro_pin_channel + ($pairs - 1) * $macro_back_gap}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set tap [$db findMaster $tap_master]
  set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
  set core_height [expr {($cell_area + $scan_area + $macro_area) / $utilization / $core_width}]
  set tap_estimate [expr {$core_height / $row_height * (ceil($core_width / $tap_distance) + 2) * $tap_area}]
  set core_height [expr {($cell_area + $scan_area + $tap_estimate + $macro_area) / $utilization / $core_width}]
  set core_height [expr {ceil($core_height / $height_step) * $height_step}]
  puts [format "outline: cells %.0f um2, scan %.0f um2 (%d flops), macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $scan_area $flop_count $macro_area $core_width $core_height]
} else {
  # The top is two slices and a channel wide between the port strips, 1.5
  # times as tall as wide, and the band takes the height between the rows
  # of slices.
  set slice [$db findMaster $slice_master]
  set slice_width [expr {double([$slice getWidth]) / $dbu}]
  set slice_height [expr {double([$slice getHeight]) / $dbu}]
  set core_width [expr {2 * $strip_width + 2 * $slice_width + $slice_channel}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {$aspect_ratio * ($core_width + 2 * $core_margin) - 2 * $core_margin}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set band_height [expr {$core_height - 2 * $slice_height}]
  puts [format "outline: slice %.2f x %.2f um, core %.2f x %.2f um, band %.2f um" \
    $slice_width $slice_height $core_width $core_height $band_height]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
source $flow_dir/macros.tcl

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# PINS
source $flow_dir/pins.tcl

file mkdir $build_dir
write_db $build_dir/1_floorplan.odb
