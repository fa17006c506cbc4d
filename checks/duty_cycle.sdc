# CLOCKS
# Both converter clocks run at once, so that every mux passes both to its
# output. No case analysis is set: a constant 1 on a gate's ENA makes the
# timer drop the gate's conditional clock arc, and SE is tied low in the
# netlists. The periods are the speed grade's, from the constraints' table.
source [file join [file dirname [info script]] .. constraints grade.sdc]
create_clock -name clk_a -period $clk_a_period [get_ports clk_a]
create_clock -name clk_b -period $clk_b_period [get_ports clk_b]
set_propagated_clock [all_clocks]

# PORT DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_a clk_b}]

# No derate is set. It would stretch both edges alike, and the timed
# simulation that this is compared with has none.
