source [file dirname [info script]]/setup.tcl

read_db $build_dir/6_final.odb

# PHYSICAL VIEW
if {$::env(VIEW) eq "lef"} {
  # SUPPLY PIN PIECES
  # The top's IR analysis draws a block's current at the centre of each of
  # its supply pin shapes. Each upright strap is written in pieces along its
  # length, so that the current spreads along the straps as the rails draw
  # it and does not all leave from one row of points across the middle.
  if {[info exists supply_pin_piece]} {
    set step [ord::microns_to_dbu $supply_pin_piece]
    foreach name {VDD VSS} {
      set bterm [[ord::get_db_block] findBTerm $name]
      foreach bpin [$bterm getBPins] {
        set status [$bpin getPlacementStatus]
        set shapes {}
        foreach box [$bpin getBoxes] {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          set pin [odb::dbBPin_create $bterm]
          for {set y $y0} {$y < $y1} {incr y $step} {
            odb::dbBox_create $pin $layer $x0 $y $x1 [expr {min($y + $step, $y1)}]
          }
          $pin setPlacementStatus $status
        }
      }
    }
  }

  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  exit
}

# TIMING VIEW
# The view SDC has no driving cell, which would count the clock port's
# driver into every arc. One corner a session, so that the fast view keeps
# its own clock-to-output.
set ::clock_tree_built 1
read_sdc constraints/${design}_view.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef
write_timing_model -library_name ${design}_[string tolower $corner] $build_dir/${design}_[string tolower $corner].lib
