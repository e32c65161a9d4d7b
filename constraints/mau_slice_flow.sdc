source constraints/mau_slice_view.sdc

# DRIVERS
# Timing views are written without these, because a view would count the
# clock port's driver into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
