set threshold_flavors {LVT SLVT}

# MACROS
set slice_dir [file dirname $build_dir]/mau_slice
set macro_lefs [list \
  $platform_dir/lef/fakeram7_256x256.lef \
  $platform_dir/lef/fakeregfile_64x64.lef \
  $slice_dir/mau_slice.lef]
set macro_libs [dict create \
  SS [list $platform_dir/lib/NLDM/fakeram7_256x256.lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib $slice_dir/mau_slice_ss.lib] \
  FF [list $platform_dir/lib/NLDM/fakeram7_256x256.lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib $slice_dir/mau_slice_ff.lib] \
  TT [list $platform_dir/lib/NLDM/fakeram7_256x256.lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib $slice_dir/mau_slice_tt.lib]]

# FLOORPLAN
set aspect_ratio 1.5        ;# height over width
set core_margin 1.08
set row_height 0.27
set slice_master mau_slice
set slice_channel 11.95     ;# at most 12 between slices, less what snapping onto tracks adds
set strip_width 16.2        ;# port buffers beside the slices; rows under 14 um would get no taps
set bank_macro fakeram7_256x256
set context_macro fakeregfile_64x64
set bank_pin_channel 6.0    ;# M6 leaves the channel over the banks
set bank_back_gap 1.0
set bank_middle_gap 16.2    ;# fetch and config between banks 3 and 4
set context_offset 16.2     ;# west die side to the context macros
set context_gap 4.32
set dispatch_width 16.2     ;# key, hash, remap and dispatch east of the contexts
set macro_halo_x 1.0
set macro_halo_y 2.16
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set short_row 14.0

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set signal_wire_layer M6
set route_adjustment 0.25

# POWER
set supply_pin_layer M9
set strap_width 0.12
set strap_pitch 5.4
set strap_offset 0.3

# PLACEMENT
set place_density 0.60
set place_seed 1
set ready_cells {u_out_stage.ready_*}  ;# flops that see out_ready in its own cycle
set ready_fence_size 12.0             ;# side of their fence at the pin, um

# SCAN
set scan_chains 16
set scan_band_rows 10
set scan_exclude {}
set scan_no_tail {*first_stage*}

# CLOCK TREE
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 32
set clock_max_slew 50
set clock_max_skew 40
set clock_gate_span 100   ;# a clock gate whose registers spread wider gets copies, um
set clock_region_span 150 ;# the top's register root is split into regions no wider, um
set clock_trunk_cell INVx11_ASAP7_75t_L
set clock_trunk_step 100    ;# longest trunk segment, um
set clock_trunk_inset 3.0   ;# taps and splits stand this far into the band
set clock_trunk_layers M6-M7  ;# where the router takes the long clock wires
set clock_branch_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_late_gates {u_lookup.u_key_gate.u_icg 40} ;# key registers: capture from the slices, launch into short paths
set memory_macros [list $bank_macro $context_macro]
set scan_enable_buffer BUFx12f_ASAP7_75t_L
set scan_enable_leaf_loads 24
set scan_enable_branch_loads 8
set scan_enable_root_loads 4
set hold_margin 5
set eco_hold_margin 10       ;# sign-off reads hold at FF a few ps worse than the flow
set hold_buffer_percent 40
set keep_port_buffers 1      ;# loads that repair hangs on an input port move behind its buffer
set hold_cells HB*xp67_ASAP7_75t_*
set slew_margin 20
set cap_margin 20
