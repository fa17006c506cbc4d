checks/tic_tb_scan_pkg.sv
rtl/tic_clk_gate.sv
rtl/tic_sram_coef.sv
rtl/top_cal.sv
macros/fakeram7_128x64.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
tests/unit/top/top_cal_tb.sv
