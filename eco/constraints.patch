--- a/constraints/tic_top/shift.sdc
+++ b/constraints/tic_top/shift.sdc
@@ -18,8 +18,11 @@
 set_case_analysis 0 [get_pins u_lane*/clk_b]
 # Shift mode selects scan_clk.
 set_case_analysis 1 [get_ports test_mode]
-# Every scan flop takes its scan input.
-set_case_analysis 1 [get_ports scan_en]
+# Every scan flop, clock gate and lane takes its scan input. The constant
+# sits on the outputs of the shift enable tree's leaf buffers, which drive
+# all of those pins, so that scan_en stays timed along the tree's trunk to
+# the six SRAM enable gates.
+set_case_analysis 1 [get_pins scan_en_leaf*/Y]
 
 # The timers take no closed gate from a constant enable and would still pass
 # clk_a through it, so the gate's clock arc is disabled as well.
@@ -37,7 +40,7 @@
 # the tester's timing allows.
 source /opt/signoff/sdc.tcl
 set shift [at_mean_arrival scan_clk]
-set inputs [get_ports {adc_data* adc_valid cfg_req cfg_we cfg_addr* cfg_wdata* scan_in*}]
+set inputs [get_ports {adc_data* adc_valid cfg_req cfg_we cfg_addr* cfg_wdata* scan_in* scan_en}]
 set outputs [get_ports {cor_data* cor_valid cfg_ack cfg_rdata* scan_out*}]
 set_input_delay {*}$shift -max 2000 $inputs
 set_input_delay {*}$shift -min 0 $inputs
