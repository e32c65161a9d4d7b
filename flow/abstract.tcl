source [file dirname [info script]]/setup.tcl

read_db $build_dir/4_place.odb

# PHYSICAL VIEW
# Written once, from the slow session.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}

# TIMING VIEW
# The view SDC has no driving cell, which would count the clock port's
# driver into every arc. One corner a session, so that the fast view keeps
# its own clock-to-output.
read_sdc constraints/${design}_view.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_timing_model -library_name ${design}_[string tolower $corner] $build_dir/${design}_[string tolower $corner].lib
