# CLOCKS
set view_clocks {clk_a 1000 clk_b 1250 scan_clk 10000}
set view_output_load 0

# DERATES
# The lane's arcs carry the same on-chip variation as flat timing.
set view_derate 0.05
