source constraints/mau_slice_view.sdc

# DRIVERS
# Timing views are written without these, because a view would count the
# clock port's driver into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# The top drives out_ready into every slice from a large repeater, and the
# slice has only a short share of that path.
set_driving_cell -lib_cell BUFx6f_ASAP7_75t_L -pin Y [get_ports out_ready]
