# LIBRARIES
# Synthesis maps to RVT and LVT. The layout adds SLVT for setup repair and
# the clock mux's join, and the equivalence check reads all three.
set vt_flavors {R L SL}
set macro_lefs {}
set macro_libs {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# PLACEMENT
# The differentiator's full adders sit in one dense patch, where the supply
# drop peaks. A site of padding on each side of them spreads the patch.
set placement_padding {{FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L} 1}

# CLOCK MUXES
# The join of the core clock mux falls slower than it rises. In place, the
# RTL's RVT cell narrows the low phase by 19 to 20 ps at SS, the LVT one by
# 13 to 14 ps and the SLVT one by 10 to 11 ps. At the fast grade's 476 ps
# half period the join is swapped to the LVT cell, of the same function and
# footprint; the SLVT cell is the fallback.
set join_swaps {u_clk_mux.u_join OR3x1_ASAP7_75t_L}
set held_cells {u_clk_mux.u_gate_* u_clk_mux.u_join}

# CONSTRAINTS
set sdc_dir $::env(SDC_DIR)
set modes {func_a func_b shift}
set clock_wire_layer M5

# SCAN
set scan_exclude {u_clk_mux u_rst_sync}
set scan_enable scan_en
set scan_input scan_in
set scan_output scan_out
set scan_chains 2
set scan_column_um 10
set scan_buffer BUFx2_ASAP7_75t_R
set scan_no_chain_end {(sync|release)_meta}
set scan_chain_end {}
set scan_bands_from south
set scan_columns_from west

# CHECKS
# The raw reset is asynchronous and bounded by a set_max_delay alone.
set inputs_without_delay {rst_n}
set outputs_without_delay {}
