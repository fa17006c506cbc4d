checks/tic_tb_scan_pkg.sv
rtl/tic_sync.sv
rtl/tic_rst_sync.sv
rtl/tic_port_rst_sync.sv
rtl/tic_clk_gate.sv
rtl/tic_clk_mux.sv
rtl/tic_test_clk_mux.sv
rtl/lane_diff_pkg.sv
rtl/lane_window.sv
rtl/lane_diff.sv
rtl/lane_corr.sv
rtl/lane_est.sv
rtl/lane_coef.sv
rtl/tic_lane.sv
rtl/tic_sram_cap.sv
rtl/tic_sram_coef.sv
rtl/top_in.sv
rtl/top_out.sv
rtl/top_cap.sv
rtl/top_cal.sv
rtl/top_regs.sv
rtl/top_mode.sv
rtl/tic_top.sv
macros/fakeram_256x128.sv
macros/fakeram7_128x64.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
sim/cells/OR3x1_ASAP7_75t_R.sv
sim/cells/OR2x2_ASAP7_75t_R.sv
tests/unit/reset/core_reset_tb.sv
