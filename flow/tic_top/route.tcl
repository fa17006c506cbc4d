# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2 0.2 M3 0.3 M4 0.0 M5 0.2 M6 0.0 M7 0.2}

# CONGESTION
set congestion_iterations 100

# REPAIR
set slew_buffer BUFx4_ASAP7_75t_R
set slew_margin 0
set cap_margin 0
set setup_margin 25
set hold_margin 20
# As at the clock tree, setup repair changes only cells of failing paths.
set setup_repair_failing_only 1

# FILL
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# GATE
set route_gate {func_a_slow -50 func_b_slow -62}

# DETAILED ROUTE
set route_iterations 64
# Hold repair may use the delay cells, one of which does the work of several
# buffers on the short paths into the input spine and the SRAMs.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
