source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/checks.tcl
source $settings_dir/route.tcl

load_stage 4_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer_name adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer_name $adjustment
}

# FIRST ROUTE
global_route -allow_congestion -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt_first

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# FILL
# Every threshold voltage needs its own fillers, or implant edges stay open.
set fillers {}
foreach vt $vt_flavors {
  foreach cell $fill_cells {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose

# SECOND ROUTE
global_route -allow_congestion -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt
report_clock_trees 5_1_grt
save_stage 5_1_grt

# GATE
# Detailed routing starts only from a global route without overflow and with
# setup within reach in the main modes.
set faults {}
if {[file exists $reports/5_1_congestion.rpt] && [file size $reports/5_1_congestion.rpt] > 0} {
  set overflow [exec grep -c -i violation $reports/5_1_congestion.rpt]
  if {$overflow > 0} {
    lappend faults "$overflow congested gcells, see $reports/5_1_congestion.rpt"
  }
}
foreach {scene least} $route_gate {
  set slack [worst_slack -max -scene $scene]
  if {$slack < $least} {
    lappend faults [format "%s setup slack %.1f ps is under %.1f ps" $scene $slack $least]
  }
}
if {[report_faults route_gate $faults]} {
  error "global route: not ready for detailed routing"
}
