# CLOCKS
# The layout's grade gives the core clock periods.
source [file join $flow_dir .. constraints grade.sdc]
set view_clocks [list clk_a $clk_a_period clk_b $clk_b_period cfg_clk 20000 scan_clk 10000]
set view_output_load 0

# DERATES
# The top's arcs carry the same on-chip variation as its sign-off, and the
# SRAMs, which have one view for every corner, take 10% each way.
set view_derate 0.05
set view_cell_derates {*/fakeram* 0.10}
