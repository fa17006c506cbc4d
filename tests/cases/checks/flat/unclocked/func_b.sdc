source [file join [file dirname [info script]] .. func_b.sdc]
# Lane 1's mux passes no clk_b, as a broken side B would do.
set_disable_timing -from B -to Y [get_cells u_lane1/u_clk_join]
