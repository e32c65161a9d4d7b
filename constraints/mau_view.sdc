# CLOCKS
create_clock -name clk -period 709 [get_ports clk]

# test_mode is a static strap, 0 in operation and 1 only on the tester, so it
# has no budget. Case analysis holds it in every mode.
set_case_analysis 0 [get_ports test_mode]

# cfg_clk is every other clk pulse, passed by the config clock gate. It is
# created on the gate's output with the edges of the pulses it passes, so it
# rises with clk and paths between the two clocks need no exception.
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_config_clock.u_gate.u_icg/GCLK]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SLEW LIMIT
# The SRAM views carry no pin limit that the timer applies, and a write data
# net routed round the pin channels reached 1.5 ns at a macro pin. The cells'
# own 320 ps limit is set for the whole design, macro pins included.
set_max_transition 320 [current_design]

source constraints/mau_budgets.sdc

# CONFIG INTERFACE
set config_side [at_mean_arrival cfg_clk]
set config_inputs [get_ports s_axi_* -filter "direction == input"]
set config_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$config_side -max 780 $config_inputs
set_input_delay {*}$config_side -min 0 $config_inputs
set_output_delay {*}$config_side -max 780 $config_outputs
set_output_delay {*}$config_side -min 0 $config_outputs

# RESETS
# rst_n and cfg_rst_n are asynchronous and reach only the first stages of
# their synchronizers. The bound keeps each within a cycle of its pin, and
# hold is not checked because their edges may come at any time.
set_max_delay -ignore_clock_latency 709 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
