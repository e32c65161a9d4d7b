# CLOCKS
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SLEW LIMIT
# The SRAM views carry no pin limit that the timer applies, and a write data
# net routed round the pin channels reached 1.5 ns at a macro pin. The cells'
# own 320 ps limit is set for the whole design, macro pins included.
set_max_transition 320 [current_design]

source constraints/mau_slice_budgets.sdc
