source constraints/mau_view.sdc

# DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
