# ROUTED REPAIR
# The router's own command repairs setup, hold and limits on extracted
# wires, routes each round and keeps only the rounds that gain. Delay cells
# are freed for its hold rounds, as in the clock tree and routing stages.
# Near the end it may also move the clocks of late registers and shorten
# late nets that detour (-all_gains), which the narrow port misses need.
unset_dont_use [get_lib_cells */$hold_cells]
repair_routed_timing -rounds 4 -more_rounds -all_gains -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] \
  -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $max_routing_layer]
set_dont_use [get_lib_cells */$hold_cells]
