# kept apart from the tile's constraints because the timing views are
# written without a driving cell, which would count into every arc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
