source [file dirname [info script]]/setup.tcl

read_db $build_dir/6_final.odb

# PHYSICAL VIEW
if {$::env(VIEW) eq "lef"} {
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
