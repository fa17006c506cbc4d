# LIBRARIES
# The layout keeps to the threshold voltages of synthesis, which the
# equivalence check reads as well.
set vt_flavors {R L}
set macro_lefs {}
set macro_libs {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# PLACEMENT
# The differentiator's full adders sit in one dense patch, where the supply
# drop peaks. A site of padding on each side of them spreads the patch.
set placement_padding {{FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L} 1}

# CLOCK MUXES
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
