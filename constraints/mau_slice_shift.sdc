# CLOCKS
create_clock -name clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
# Scan shift, every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Shift keeps no hold budget at the inputs, since the chains and the top
# change them at the tester's pace.
set after_register 0
set after_port 0
source constraints/mau_slice_budgets.sdc

# DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
