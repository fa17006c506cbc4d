source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/checks.tcl
source $settings_dir/route.tcl

load_stage 4_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer_name adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer_name $adjustment
}

# The router keeps its congestion markers in the database and reports old
# ones with new, so each route starts from none.
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete -force $::reports/5_1_congestion.rpt
}

# FIRST ROUTE
clear_route_markers
global_route -allow_congestion -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt_first

# REPAIR
# The design rules are mended on the routes only where they fail, because a
# full pass buffers thousands of nets that merely lie near their limits. The
# failing pins of each net get a buffer of their own, placed by them, and a
# full pass runs only if that leaves a violation.
proc violating_pins {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins {*}[get_pins -quiet $name]
    }
  }
  return $pins
}

proc buffer_failing_loads {buffer} {
  set loads {}
  foreach pin [violating_pins] {
    if {[get_property $pin direction] eq "input"} {
      dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set count 0
  dict for {net pins} $loads {
    insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name slew_buffer -net_name slew_net
    incr count
  }
  puts "electrical repair: $count failing nets buffered at their loads"
}

if {[electrical_violations] > 0} {
  buffer_failing_loads $slew_buffer
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
if {[electrical_violations] > 0} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}[tool_options repair_design]
}
repair_setup
repair_hold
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
clear_route_markers
global_route -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/5_1_congestion.rpt -guide_file $reports/5_1_grt.guide
estimate_parasitics -global_routing
report_stage 5_1_grt
report_clock_trees 5_1_grt
# The markers count gcells over the derated capacity. Whether the demand
# fits the tracks themselves is asked of a copy routed with no derating, and
# only that gates detailed routing. The markers do not outlive the session,
# so the figures go to a file of their own for the gate.
set overflow [route_overflow]
puts "global route: $overflow gcells over the derated capacity"
foreach {layer_name adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer_name 0
}
set fits [demand_fits_tracks $reports/5_1_tracks.rpt]
puts "global route: the demand [expr {$fits ? "fits" : "does not fit"}] the tracks"
set out [open $reports/5_1_overflow.txt w]
puts $out [expr {$fits ? 0 : 1}]
puts $out $overflow
close $out
save_stage 5_1_grt

