# CLOCKS
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/mau_slice_budgets.sdc
