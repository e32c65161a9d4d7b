# CLOCKS
create_clock -name clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
# Scan shift, every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The hold budgets are those of the functional mode, since the same top
# registers and port buffers launch the inputs in shift.
source constraints/mau_slice_budgets.sdc

# DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
