# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_R

# GLOBAL PLACEMENT
set place_density 0.40

# NETLIST OUT
set physical_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL}

# REPAIR
set slew_margin 10
set cap_margin 10
set setup_margin 10
# Nets that cross the die, such as the test clock select, are buffered on
# length before they are routed.
set max_wire_length 100
