# OUTLINE
set site_name asap7sc7p5t
set core_utilization 0.52
set core_growth 1.08
set core_aspect 0.4
set core_margin {0.54 0.54 1.08 1.08}
# The outline is frozen. The core is the one that the utilization and
# growth above gave release 1.3's netlist, 82.08 x 32.40 um; a netlist of
# another size keeps it.
set core_size {82.080 32.400}

# PINS
# Inputs enter on the west edge with the clocks at mid-height, so that the
# clock mux sits near the middle of the strip. Outputs leave on the east edge.
set pin_plan {
  west M4 {0.02 0.98} {
    nbr_data est_dump smp_valid smp_data[0:47]
    clk_a clk_b scan_clk clk_sel rst_n
    smp_data[48:95] cal_we cal_addr cal_data est_sel
    ctl_bypass ctl_cap_raw ctl_block_k test_mode scan_en scan_in
  }
  east M4 {0.1 0.9} {
    cor_valid cor_data cap_data est_data scan_out
  }
}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 0
