current_design handoff_mini
set_load -pin_load 10.0000 [get_ports {q}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [get_ports {d}]
