# CLOCKS
create_clock -name clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
# test_mode is a static strap, 1 on the tester. It drives every internal
# reset from its pin, so it is held at 1 on the reset selects. The timer
# passes no rising edge through a clock gate whose test enable is held at
# 1, so the config clock gate's test enable is left free, and the gate then
# passes clk to the config registers.
set_case_analysis 1 [get_pins -hierarchical {u_reset.*u_and_or/A2 u_reset.*u_select_inverter/A}]

# Scan shift, every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/mau_budgets.sdc

# TEST MODE
set_input_delay {*}$outside -max 100 [get_ports test_mode]
set_input_delay {*}$outside -min 0 [get_ports test_mode]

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
