# CASE ANALYSIS
# Functional operation, scan shift off.
set_case_analysis 0 [get_ports scan_en]

source constraints/mau_view.sdc

# DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
