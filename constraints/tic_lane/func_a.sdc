set setup_uncertainty 30
source [file join [file dirname [info script]] clocks.sdc]

# MODE A
# Closing the gates of clk_b and scan_clk leaves clk_a as the core clock.
# A 1 on the gate of clk_a would stop its rising edges in the timer.
# Gate of clk_b closed: the core runs on clk_a.
set_case_analysis 0 [get_pins u_clk_mux.u_gate_b/ENA]
# Gate of scan_clk closed: the core runs on clk_a.
set_case_analysis 0 [get_pins u_clk_mux.u_gate_scan/ENA]
# Functional use holds the test clock select low.
set_case_analysis 0 [get_ports test_mode]
# Functional use holds the shift enable low.
set_case_analysis 0 [get_ports scan_en]

# The timers take no closed gate from a constant enable and would still pass
# clk_b through it, so the gate's clock arc is disabled as well.
set_disable_timing -from CLK -to GCLK [get_cells u_clk_mux.u_gate_b]
# The timers take no closed gate from a constant enable and would still pass
# scan_clk through it, so the gate's clock arc is disabled as well.
set_disable_timing -from CLK -to GCLK [get_cells u_clk_mux.u_gate_scan]

set core_clock clk_a
source [file join [file dirname [info script]] ports.sdc]

# SELECT CROSSING
# The select comes from the top's sequencer on clk_a, so it is timed as an
# input into side A and crosses into side B. The bound of one clk_a cycle from
# the top's select register, input budget included, lets every mux's
# synchronizer see a new select within one cycle of the others.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_ports clk_sel] -to $side_b_first
# Side B's first stage is a synchronizer, so the select has no hold relation there.
set_false_path -hold -from [get_ports clk_sel] -to $side_b_first
