set setup_uncertainty 30
source [file join [file dirname [info script]] clocks.sdc]

# MODE A
# Closing the gates of clk_b and scan_clk leaves clk_a as the core clock, and
# closing the lanes' pins of the unused clocks does the same in the lanes.
# A 1 on the gate of clk_a would stop its rising edges in the timer.
# Gate of clk_b closed: the core runs on clk_a.
set_case_analysis 0 [get_pins u_clk_mux.u_gate_b/ENA]
# Gate of scan_clk closed: the core runs on clk_a.
set_case_analysis 0 [get_pins u_clk_mux.u_gate_scan/ENA]
# Gate of scan_clk closed: the register port runs on cfg_clk.
set_case_analysis 0 [get_pins u_cfg_clk_mux.u_gate_scan/ENA]
# The lanes run on clk_a, so their clk_b pins carry no clock.
set_case_analysis 0 [get_pins u_lane*/clk_b]
# The lanes' scan_clk gates are closed, so their scan_clk pins carry no clock.
set_case_analysis 0 [get_pins u_lane*/scan_clk]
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
# As above for the port mux's scan_clk gate.
set_disable_timing -from CLK -to GCLK [get_cells u_cfg_clk_mux.u_gate_scan]

source [file join [file dirname [info script]] ports.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_a]
set_input_delay {*}$core -max 450 [get_ports {adc_data* adc_valid}]
set_input_delay {*}$core -min 0 [get_ports {adc_data* adc_valid}]
set_output_delay {*}$core -max 400 [get_ports {cor_data* cor_valid}]
set_output_delay {*}$core -min 0 [get_ports {cor_data* cor_valid}]
set port [at_mean_arrival cfg_clk]
set_input_delay {*}$port -max 10000 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$port -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$port -max 10000 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$port -min 0 [get_ports {cfg_ack cfg_rdata*}]

# SCAN PORTS
# The chains carry nothing in the functional modes, so the scan ports are
# held only to a bound of half a scan_clk period, which they meet in shift.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*]
# Unused in this mode, so no hold relation.
set_false_path -hold -from [get_ports scan_in*]
# The same bound at the scan outputs.
set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out*]
# Unused in this mode, so no hold relation.
set_false_path -hold -to [get_ports scan_out*]

# MODE CROSSINGS
source [file join [file dirname [info script]] register_port.sdc]
# The sequencer's select is timed on clk_a into side A of the core mux and
# crosses into side B. The bound of one clk_a cycle matches the lanes'.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_cells u_mode.clk_sel*] -to $side_b_first
# Side B's first stage is a synchronizer, so the select has no hold relation there.
set_false_path -hold -from [get_cells u_mode.clk_sel*] -to $side_b_first
# The mux status on clk_b reaches the sequencer through a synchronizer.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_cells u_clk_mux.b2*] -to [get_pins u_mode.u_on_b_sync.sync_meta*/D]
# The status synchronizer has no hold relation to clk_b.
set_false_path -hold -from [get_cells u_clk_mux.b2*] -to [get_pins u_mode.u_on_b_sync.sync_meta*/D]
