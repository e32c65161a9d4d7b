# CASE ANALYSIS
# Functional operation, scan shift off.
set_case_analysis 0 [get_ports scan_en]

source constraints/mau_flow.sdc
