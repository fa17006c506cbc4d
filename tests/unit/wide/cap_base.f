checks/tic_tb_scan_pkg.sv
macros/fakeram_256x128.sv
rtl/tic_sram_cap.sv
rtl/top_cap.sv
tests/unit/wide/cap_wide_tb.sv
