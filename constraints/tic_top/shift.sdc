set setup_uncertainty 38
source [file join [file dirname [info script]] clocks.sdc]

# SHIFT
# Closing both converter gates of the core mux and the cfg_clk gates of the
# port mux leaves scan_clk as the clock of every scan flop, and closing the
# lanes' converter clock pins does the same in the lanes. test_mode opens
# the scan_clk gates and closes the others in the logic.
# Gate of clk_a closed: the core runs on scan_clk.
set_case_analysis 0 [get_pins u_clk_mux.u_gate_a/ENA]
# Gate of clk_b closed: the core runs on scan_clk.
set_case_analysis 0 [get_pins u_clk_mux.u_gate_b/ENA]
# Gate of cfg_clk closed: the register port runs on scan_clk.
set_case_analysis 0 [get_pins u_cfg_clk_mux.u_gate_func/ENA]
# The lanes shift on scan_clk, so their clk_a pins carry no clock.
set_case_analysis 0 [get_pins u_lane*/clk_a]
# The lanes shift on scan_clk, so their clk_b pins carry no clock.
set_case_analysis 0 [get_pins u_lane*/clk_b]
# Shift mode selects scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop, clock gate and lane takes its scan input. The constant
# sits on those scan enable pins themselves, not on scan_en, so that scan_en
# stays timed to the six SRAM enables (the specification's ECO 1 section).
# They are found as the pins on scan_en's fan-out that are a cell's SE or a
# lane's scan_en, which matches the clock gates and lanes from synthesis on,
# and the scan flops once scan is inserted, wherever the shift enable's tree
# or synthesis puts buffers and gates between them.
set shift_sinks {}
foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only -trace_arcs all] {
  set name [get_full_name $pin]
  if {[string match */SE $name] || [string match u_lane*/scan_en $name]} {
    lappend shift_sinks $pin
  }
}
if {[llength $shift_sinks] == 0} {
  error "shift: no scan enable pin on scan_en's fan-out"
}
set_case_analysis 1 $shift_sinks

# The timers take no closed gate from a constant enable and would still pass
# clk_a through it, so the gate's clock arc is disabled as well.
set_disable_timing -from CLK -to GCLK [get_cells u_clk_mux.u_gate_a]
# The timers take no closed gate from a constant enable and would still pass
# clk_b through it, so the gate's clock arc is disabled as well.
set_disable_timing -from CLK -to GCLK [get_cells u_clk_mux.u_gate_b]
# As above for the port mux's cfg_clk gate.
set_disable_timing -from CLK -to GCLK [get_cells u_cfg_clk_mux.u_gate_func]

source [file join [file dirname [info script]] ports.sdc]

# PORT BUDGETS
# Every data port is held to a fifth of the scan_clk period each way, which
# the tester's timing allows.
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]
set inputs [get_ports {adc_data* adc_valid cfg_req cfg_we cfg_addr* cfg_wdata* scan_in* scan_en}]
set outputs [get_ports {cor_data* cor_valid cfg_ack cfg_rdata* scan_out*}]
set_input_delay {*}$shift -max 2000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 2000 $outputs
set_output_delay {*}$shift -min 0 $outputs

# MODE CROSSINGS
# The sequencer runs on scan_clk, so its select crosses into both sides of
# the core mux. The bound is that of the functional modes.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_cells u_mode.clk_sel*] -to [concat $side_a_first $side_b_first]
# Both first stages are synchronizers, so the select has no hold relation there.
set_false_path -hold -from [get_cells u_mode.clk_sel*] -to [concat $side_a_first $side_b_first]
# The mux status on clk_b reaches the sequencer through a synchronizer.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_cells u_clk_mux.b2*] -to [get_pins u_mode.u_on_b_sync.sync_meta*/D]
# The status synchronizer has no hold relation to clk_b.
set_false_path -hold -from [get_cells u_clk_mux.b2*] -to [get_pins u_mode.u_on_b_sync.sync_meta*/D]
