source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/checks.tcl
source $settings_dir/route.tcl

load_stage 5_1_grt
set_routing_layers -signal $signal_layers -clock $clock_layers

# GATE
# Detailed routing starts only from a global route whose demand fits the
# tracks and with setup within reach in the main modes.
estimate_parasitics -global_routing
set faults {}
set in [open $reports/5_1_overflow.txt]
lassign [split [string trim [read $in]] "\n"] overflow derated
close $in
if {![string is integer -strict $overflow] || ![string is integer -strict $derated]} {
  lappend faults "cannot read the global route's overflow from $reports/5_1_overflow.txt"
} elseif {$overflow > 0} {
  lappend faults "the demand does not fit the tracks, see $reports/5_1_tracks.rpt"
}
puts "route gate: $derated gcells over the derated capacity, see $reports/5_1_congestion.rpt"
foreach {scene least} $route_gate {
  set slack [worst_slack -max -scene $scene]
  if {$slack < $least} {
    lappend faults [format "%s setup slack %.1f ps is under %.1f ps" $scene $slack $least]
  }
}
if {[report_faults route_gate $faults]} {
  error "global route: not ready for detailed routing"
}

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
