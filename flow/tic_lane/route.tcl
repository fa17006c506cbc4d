# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}

# CONGESTION
set congestion_iterations 100

# REPAIR
set slew_buffer BUFx4_ASAP7_75t_R
set slew_margin 10
set cap_margin 10
set setup_margin 5
set hold_margin 20

# FILL
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# GATE
set route_gate {func_a_slow -50 func_b_slow -62}

# DETAILED ROUTE
set route_iterations 64
