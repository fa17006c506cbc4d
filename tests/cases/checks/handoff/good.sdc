current_design handoff_mini
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core.state$_DFF_P_/CLK}] [get_ports {d}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {q}]
set_load -pin_load 10.0000 [get_ports {q}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [get_ports {d}]
