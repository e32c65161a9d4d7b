# CLOCKS
create_clock -name clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
# test_mode is a static strap, held here at 1. It holds the config clock
# gate open, so the config registers take every clk pulse, and drives every
# internal reset from its pin.
set_case_analysis 1 [get_ports test_mode]

# Scan shift, every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/mau_budgets.sdc

# CONFIG INTERFACE
set config_inputs [get_ports s_axi_* -filter "direction == input"]
set config_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 780 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 780 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# RESETS
# In test mode both reset pins reach every register of their domain. They
# are held inactive while shifting, so they are bounded to half a shift
# cycle, and hold is not checked.
set_max_delay -ignore_clock_latency 2000 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
