# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The match macro has a typical view only, so its delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# LOADS
# Header out bits cross slices 1 and 3 on M6 before the top can buffer
# them, so the slice drives them as a long wire.
set_load 4 [all_outputs]
set_load 40 [get_ports hdr_out_data*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# HOLD BUDGETS
# An input launched by a top register changes no earlier than that
# register's least clock-to-output at FF (26 ps) after the mean arrival,
# and one fed from a top port no earlier than the top's port buffer. The
# top's side of each is timed flat.
if {![info exists after_register]} {
  set after_register 20
  set after_port 10
}

# Header in, edge 0
set_input_delay {*}$outside -max 480 [get_ports hdr_in_data*]
set_input_delay {*}$outside -min $after_port [get_ports hdr_in_data*]

# Top registers to clock gates and the key select register
set control_inputs [get_ports {hdr_in_enable hdr_in_write rst_n act_slice* act_valid key_sel* key_write}]
set_input_delay {*}$outside -max 300 $control_inputs
set_input_delay {*}$outside -min $after_register [get_ports {hdr_in_enable hdr_in_write act_slice* act_valid key_sel* key_write}]

# In test mode the slice reset comes from the top's pin through the reset
# select, so it has only a port's hold budget.
set_input_delay {*}$outside -min $after_port [get_ports rst_n]

# Key candidates, edge 1
set_output_delay {*}$outside -max 330 [get_ports key_cand*]
set_output_delay {*}$outside -min 0 [get_ports key_cand*]

# Probe, edge 4
set_input_delay {*}$outside -max 400 [get_ports probe_*]
set_input_delay {*}$outside -min $after_register [get_ports probe_*]

# Hit, edge 7
set_output_delay {*}$outside -max 420 [get_ports hit_*]
set_output_delay {*}$outside -min 0 [get_ports hit_*]

# Action words, edge 10
set action_inputs [get_ports {act_hit* act_word0* act_word1*}]
set_input_delay {*}$outside -max 450 $action_inputs
set_input_delay {*}$outside -min $after_register $action_inputs

# Result FIFO, edge 13
set_output_delay {*}$outside -max 380 [get_ports hdr_out_data*]
set_output_delay {*}$outside -min 0 [get_ports hdr_out_data*]
set_input_delay {*}$outside -max 300 [get_ports out_free]
set_input_delay {*}$outside -min $after_register [get_ports out_free]

# Scan
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_en is timed only where the flow leaves it free. It changes at shift
# speed, so its buffer tree gets the whole cycle.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
