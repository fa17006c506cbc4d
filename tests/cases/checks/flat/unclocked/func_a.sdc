source [file join [file dirname [info script]] .. func_a.sdc]
# Lane 1 loses its clock, as a stray constant on its clock pin would do.
set_case_analysis 0 [get_pins u_lane1/clk_a]
