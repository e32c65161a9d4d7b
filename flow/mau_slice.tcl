set threshold_flavors {LVT SLVT}

# MACROS
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]
# The match macro has a typical view only; its delays carry the SDC's derate.
set macro_libs [dict create \
  SS [list $platform_dir/lib/NLDM/fakeram_256x128.lib] \
  FF [list $platform_dir/lib/NLDM/fakeram_256x128.lib] \
  TT [list $platform_dir/lib/NLDM/fakeram_256x128.lib]]

# FLOORPLAN
set utilization 0.63
set utilization_tolerance 0.02
set core_margin 1.08
set row_height 0.27
set height_step 2.16        ;# eight rows and 45 M4 tracks, so a mirrored copy stays on track
set match_macro fakeram_256x128
set macro_edge_gap 1.0      ;# die side to the back of the outer macros
set macro_pin_channel 8.0   ;# between the pin edges of a pair
set macro_back_gap 1.0      ;# between the backs of neighbouring pairs
# Each pin channel carries the escape wires of two macros' 532 pins, so the
# halo closes it to cells. With rows in it, global routing overflowed there.
set macro_halo_x 4.0
set macro_halo_y 2.16
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set short_row 14.0

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
set min_routing_layer M2
set max_routing_layer M5
set route_adjustment 0.1
set channel_layer M1          ;# opened only between the macros

# POWER
set supply_pin_layer M5
set strap_width 0.12
set strap_pitch 5.4
set strap_offset 0.3
set supply_pin_piece $strap_pitch  ;# length of the supply pin shapes in the abstract

# PLACEMENT
set place_density 0.66
set place_seed 1

# SCAN
set scan_chains 4
set scan_band_rows 10
set scan_exclude {}
set scan_no_tail {*first_stage*}

# CLOCK TREE
# BUFx12 takes 34 ps a stage at SS into 23 fF, against 27 ps for BUFx12f and
# BUFx16f. Under a BUFx4 root the tree builder also added four levels, since
# that root cannot drive the long wire from the pin across the macro row.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 32
set clock_max_slew 50
set clock_max_skew 60
set memory_macros [list $match_macro]
set scan_enable_buffer BUFx12f_ASAP7_75t_L
set scan_enable_leaf_loads 24
set scan_enable_branch_loads 8
set scan_enable_root_loads 4
set hold_margin 5
set eco_hold_margin 10       ;# sign-off reads hold at FF a few ps worse than the flow
set hold_buffer_percent 40
set hold_cells HB*xp67_ASAP7_75t_*
set slew_margin 20
set cap_margin 20
