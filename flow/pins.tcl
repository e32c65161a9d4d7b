set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

if {$design eq "mau_slice"} {
  # The macro row covers the upper part of the west and east edges, so the
  # header pins take the part below it. Mirrored at the top, the same
  # pins still face the port strips.
  set logic_top [expr {$core_top - $ram_height - $macro_halo_y}]

  # CLOCK
  # The tap sits mid-way along the north edge, over the centre of the row
  # of macros.
  place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

  # HEADER IN
  set_io_pin_constraint -pin_names [port_names {hdr_in_*}] -region left:$core_bottom-$logic_top

  # HEADER OUT
  # out_free comes from the output stage at the band's east end, so it
  # enters on the band side at the east corner.
  place_pin -pin_name out_free -layer $pin_layer_vertical -location [list [expr {$die_width - 2}] $die_height] -force_to_die_boundary
  set_io_pin_constraint -pin_names [port_names {hdr_out_*}] -region right:$core_bottom-$logic_top

  # BAND SIDE
  # Key candidates leave the west register, so they take the west third.
  # Probes and hits serve every way and take the middle. Action words reach
  # the ALUs across the whole width.
  set third [expr {$die_width / 3}]
  set_io_pin_constraint -pin_names [port_names {key_*}] -region top:0-$third
  set_io_pin_constraint -pin_names [port_names {probe_* hit_*}] -region top:$third-[expr {2 * $third}]
  set_io_pin_constraint -pin_names [port_names {act_* rst_n scan_*}] -region top:*
} else {
  set band_bottom [expr {$core_bottom + $slice_height}]
  set band_top [expr {$core_top - $slice_height}]

  # CLOCK
  # The pipe's clock spine ends at the south-west corner.
  place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$core_left + $strip_width / 2}] 0] -force_to_die_boundary

  # HEADER IN AND OUT
  # Slices 0 and 1 own containers 0 to 31 and stand in the south row, so
  # their header bits enter and leave beside it. Slices 2 and 3 likewise in
  # the north row.
  set south_in {}
  set north_in {}
  set south_out {}
  set north_out {}
  for {set bit 0} {$bit < 2048} {incr bit} {
    if {$bit < 1024} {
      lappend south_in in_header\[$bit\]
      lappend south_out out_header\[$bit\]
    } else {
      lappend north_in in_header\[$bit\]
      lappend north_out out_header\[$bit\]
    }
  }
  set_io_pin_constraint -pin_names $south_in -region left:$core_bottom-$band_bottom
  set_io_pin_constraint -pin_names $north_in -region left:$band_top-$core_top
  set_io_pin_constraint -pin_names $south_out -region right:$core_bottom-$band_bottom
  set_io_pin_constraint -pin_names $north_out -region right:$band_top-$core_top

  # HANDSHAKE, RESETS AND TEST
  # Valid, tenant and ready go to key select, context and the output copy
  # in the band, and so do the resets and the scan chains' top ends.
  set_io_pin_constraint -pin_names [port_names {in_valid in_ready in_tenant* cfg_phase rst_n cfg_rst_n test_mode scan_*}] -region left:$band_bottom-$band_top
  set_io_pin_constraint -pin_names [port_names {out_valid out_ready out_tenant*}] -region right:$band_bottom-$band_top

  # CONFIG
  # AXI enters on the south edge under the channel between slices 0 and 1.
  set channel_left [expr {$core_left + $strip_width + $slice_width}]
  set channel_right [expr {$channel_left + $slice_channel}]
  set_io_pin_constraint -pin_names [port_names {s_axi_*}] -region bottom:$channel_left-$channel_right
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
