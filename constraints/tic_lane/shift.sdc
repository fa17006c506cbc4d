set setup_uncertainty 38
source [file join [file dirname [info script]] clocks.sdc]

# SHIFT
# Closing both converter gates leaves scan_clk as the core clock.
# test_mode opens the scan_clk gate and closes the other two in the logic.
# Gate of clk_a closed: the core runs on scan_clk.
set_case_analysis 0 [get_pins u_clk_mux.u_gate_a/ENA]
# Gate of clk_b closed: the core runs on scan_clk.
set_case_analysis 0 [get_pins u_clk_mux.u_gate_b/ENA]
# Shift mode selects scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The timers take no closed gate from a constant enable and would still pass
# clk_a through it, so the gate's clock arc is disabled as well.
set_disable_timing -from CLK -to GCLK [get_cells u_clk_mux.u_gate_a]
# The timers take no closed gate from a constant enable and would still pass
# clk_b through it, so the gate's clock arc is disabled as well.
set_disable_timing -from CLK -to GCLK [get_cells u_clk_mux.u_gate_b]

set core_clock scan_clk
source [file join [file dirname [info script]] ports.sdc]

# SELECT CROSSING
# In shift the top's sequencer runs on scan_clk, so the select crosses into
# both sides. The bound is that of the functional modes.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_ports clk_sel] -to [concat $side_a_first $side_b_first]
# Both first stages are synchronizers, so the select has no hold relation there.
set_false_path -hold -from [get_ports clk_sel] -to [concat $side_a_first $side_b_first]
