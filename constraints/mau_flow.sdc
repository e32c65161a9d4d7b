# The layout flow's constraints: the view's, with drivers on the inputs, and
# scan_en left free so that the shift paths get hold repair.
source constraints/mau_view.sdc

# DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# SCAN ENABLE
# Both sign-off modes hold scan_en by case analysis, so neither times its
# tree. Free here with the core cycle, its tree (about 700 ps from the pin
# across the die to the slices, whose own share is about 260 ps) was the
# worst end of every setup repair at the top, and the repair stopped early
# on it. scan_en changes only between shift cycles of 4,000 ps, so its data
# delay is bounded to 3,000 ps instead; its hold keeps the 0 ps budget.
set_max_delay -ignore_clock_latency 3000 -from [get_ports scan_en]
