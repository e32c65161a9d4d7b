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

# PORT HOLD IN THE FLOW
# Sign-off sets the port budgets against one reference register for each
# corner, chosen alone at that corner, while the flow chooses one register
# near the mean at both corners together. With the top's registers in
# regions of their own, sign-off's fast-corner reference came out earlier
# than the flow's: in_header met hold into slices 0 and 2 in the flow but
# missed it by 11.7 ps at FF in sign-off (run R12), and out_ready by 3.2 ps
# at TT, while setup on those paths kept 72 ps and 84 ps. The flow asks
# these inputs to hold that much longer (a minimum input delay below the
# budget's 0), so that its hold repair pads them; their setup budgets are
# unchanged.
set_input_delay {*}$outside -min -25 [get_ports in_header*]
set_input_delay {*}$outside -min -10 [get_ports out_ready]
