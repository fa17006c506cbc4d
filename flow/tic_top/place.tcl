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

# SCAN ENABLE TREE
set scan_enable_port scan_en
set scan_enable_leaf_um 20
set scan_enable_trunk_um 60
set scan_enable_leaf_cell BUFx4_ASAP7_75t_R
set scan_enable_trunk_cell BUFx8_ASAP7_75t_R
set scan_enable_fanout 32
