checks/tic_tb_scan_pkg.sv
macros/fakeram7_256x256.sv
rtl_wide/tic_sram_cap_wide.sv
rtl_wide/top_cap.sv
tests/unit/wide/cap_wide_tb.sv
