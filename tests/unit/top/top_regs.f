rtl/tic_sync.sv
rtl/tic_rst_sync.sv
rtl/tic_port_rst_sync.sv
rtl/tic_clk_gate.sv
rtl/top_regs.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
tests/unit/top/top_regs_tb.sv
