# LIBRARIES
# Synthesis maps to RVT and LVT. The layout adds SLVT for setup repair and
# the clock mux's join, and the equivalence check reads all three.
set vt_flavors {R L SL}
set lane_pnr $::env(LANE_PNR)
# The derivative names its own SRAMs before it reads these settings.
if {![info exists sram_cells]} {
  set sram_cells {fakeram_256x128 fakeram7_128x64}
}
set macro_lefs [list $lane_pnr/tic_lane.lef]
foreach cell $sram_cells {
  lappend macro_lefs $platform/lef/$cell.lef
}

# The SRAMs have one view for every corner, which the constraints derate.
set macro_libs {}
foreach corner {slow typical fast} {
  set files [list $lane_pnr/tic_lane_$corner.lib]
  foreach cell $sram_cells {
    lappend files $platform/lib/NLDM/$cell.lib
  }
  dict set macro_libs $corner $files
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# PLACEMENT
set placement_padding {}

# CLOCK MUXES
# The join of the core clock mux falls slower than it rises. In place, the
# RTL's RVT cell narrows the low phase by 19 to 20 ps at SS, the LVT one by
# 13 to 14 ps and the SLVT one by 10 to 11 ps. At the fast grade's 476 ps
# half period the join is swapped to the LVT cell, of the same function and
# footprint; the SLVT cell is the fallback.
set join_swaps {u_clk_mux.u_join OR3x1_ASAP7_75t_L}
set held_cells {u_clk_mux.u_gate_* u_clk_mux.u_join u_cfg_clk_mux.u_gate_* u_cfg_clk_mux.u_join}

# CONSTRAINTS
set sdc_dir $::env(SDC_DIR)
set modes {func_a func_b shift}
set clock_wire_layer M5

# SCAN
# Chain n runs through the top's own flops and then into lane n/2's chain
# n%2, which leaves on scan_out[n].
set scan_exclude {u_clk_mux u_rst_sync u_cfg_clk_mux u_cfg_rst_sync}
set scan_enable scan_en
set scan_input scan_in
set scan_output scan_out
set scan_chains 16
set scan_chain_end {u_lane[expr {$chain / 2}]/scan_in\[[expr {$chain % 2}]\]}
set scan_column_um 20
set scan_buffer BUFx2_ASAP7_75t_R
set scan_no_chain_end {(sync|release)_meta}
set scan_bands_from north
# The register port's flops lead each chain that holds them.
set scan_clock_order {u_cfg_clk_mux}
set scan_columns_from east

# CHECKS
# The raw resets are asynchronous, and outside shift the scan ports carry no
# budget, so each is bounded by a set_max_delay alone.
set inputs_without_delay {rst_n cfg_rst_n scan_in*}
set outputs_without_delay {scan_out*}
