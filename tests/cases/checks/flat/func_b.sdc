create_clock -name clk_a -period 1000 [get_ports clk_a]
set_propagated_clock [all_clocks]
set_input_delay 100 -clock clk_a [get_ports d]
set_output_delay 100 -clock clk_a [get_ports {q0 q1}]
