# CLOCKS
# The core clock periods are the speed grade's (clk_a_period and
# clk_b_period, in ps).
source [file join [file dirname [info script]] .. grade.sdc]
# Both converter clocks are defined in every mode, because the muxes' own
# flops run on them whatever the core clock is, and so is cfg_clk, on which
# the register port's mux runs.
create_clock -name clk_a -period $clk_a_period [get_ports clk_a]
create_clock -name clk_b -period $clk_b_period [get_ports clk_b]
create_clock -name cfg_clk -period 20000 [get_ports cfg_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have one view for every corner, so their own delays take
# 10% each way. Each product loads only its own SRAMs, so the cells are taken
# by a pattern that matches every SRAM of the session and nothing else.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
