source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/checks.tcl
source $settings_dir/route.tcl

load_stage 5_1_grt
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
save_stage 5_2_route

# CHECKS
set faults {}
check_antennas -report_file $reports/5_2_antenna.rpt
set antennas [ant::antenna_violation_count]
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
set markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $reports/5_2_route_drc.rpt]]
}
if {$markers > 0} {
  lappend faults "$markers routing violations, see $reports/5_2_route_drc.rpt"
}
if {[report_faults route [concat $faults]]} {
  error "detailed route: [llength $faults] faults"
}
