source [file dirname [info script]]/setup.tcl

read_db $build_dir/2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design eq "mau_slice"} {
  # SLICE GRID
  # Rails on M1 and M2 and upright M5 straps, which end the grid and are
  # the slice's supply pins. The straps run on over the match macros and
  # take their M4 supply bars.
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # MATCH MACROS
  define_pdn_grid -name match_macros -macro -cells $match_macro -voltage_domains CORE -halo [list $macro_halo_x $macro_halo_y]
  add_pdn_connect -grid match_macros -layers {M4 M5}
} else {
  # TOP GRID
  # Rails and M5 straps feed the band and strips. M6 and M7 straps cross
  # the whole die and land on the slices' M5 straps, and the M8 and M9 mesh
  # above them carries nothing but power.
  # M8 runs at a quarter of the M9 pitch, so that every bump pad stands over
  # M8 crossings. At 0.4 ohm a square, M9 alone cannot carry a bump's current
  # the 43 um to the next M8 strap.
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 3.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 6.0
  # The M9 pairs, which carry the bumps, are centred across the core. From
  # an offset of 6 um the east strip was 36 um from the nearest pair and had
  # the highest drop on both rails.
  set core [ord::get_db_core]
  set core_width [expr {([$core xMax] - [$core xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set pair_width [expr {2 * 1.6 + 1.0}]
  set pairs [expr {int(($core_width - $pair_width) / 43.2) + 1}]
  set m9_offset [format %.3f [expr {($core_width - ($pairs - 1) * 43.2 - $pair_width) / 2}]]
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 43.2 -offset $m9_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # pdngen's default via arrays break the cut spacing of V6 and V8, so the
  # upper connects get an explicit cut pitch.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # SLICES
  define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
  add_pdn_connect -grid slices -layers {M5 M6}

  # BANKS AND CONTEXTS
  define_pdn_grid -name memories -macro -cells [list $bank_macro $context_macro] -voltage_domains CORE -halo [list $macro_halo_x $macro_halo_y]
  add_pdn_connect -grid memories -layers {M4 M5}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
