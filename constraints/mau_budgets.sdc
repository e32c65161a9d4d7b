# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The action and context macros have typical views only, so their delays
# carry 10% either way.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# LOADS
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Header in
set header_inputs [get_ports {in_valid in_header* in_tenant* cfg_phase}]
set_input_delay {*}$outside -max 300 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set_output_delay {*}$outside -max 355 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Header out
set header_outputs [get_ports {out_valid out_header* out_tenant*}]
set_output_delay {*}$outside -max 300 $header_outputs
set_output_delay {*}$outside -min 0 $header_outputs
set_input_delay {*}$outside -max 355 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Scan
# The chains start in the slices, so scan_in keeps most of the cycle for the
# wire from the port to the slice edge, where the slice's own budget takes
# 300 ps. scan_out leaves a top flop.
set_input_delay {*}$outside -max 100 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_en is timed only where the flow leaves it free. It changes at shift
# speed, so its buffer tree gets the whole cycle.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
