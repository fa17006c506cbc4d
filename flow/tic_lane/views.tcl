# CLOCKS
# The layout's grade gives the core clock periods.
source [file join $flow_dir .. constraints grade.sdc]
set view_clocks [list clk_a $clk_a_period clk_b $clk_b_period scan_clk 10000]
set view_output_load 0

# DERATES
# The lane's arcs carry the same on-chip variation as flat timing.
set view_derate 0.05
