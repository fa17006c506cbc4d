source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/checks.tcl
source $settings_dir/route.tcl
source $settings_dir/eco.tcl

load_stage 5_2_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set scenes [lmap scene [sta::scenes] { $scene name }]

# TIMING ON THE ROUTES
proc extract_routes {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc scene_slacks {} {
  global scenes
  set slacks {}
  foreach scene $scenes {
    dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] \
      [sta::total_negative_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -min]]
  }
  return $slacks
}

proc report_worst_paths {file} {
  global scenes
  set out [open $file w]
  foreach scene $scenes {
    foreach {check delay} {setup max hold min} {
      with_output_to_variable text {
        report_checks -path_delay $delay -scenes $scene -fields {slew capacitance fanout} -digits 1
      }
      puts $out "scene $scene $check\n$text"
    }
  }
  close $out
}

proc write_eco_report {slacks_after electrical_after lines} {
  global reports slacks_before electrical_before
  set out [open $reports/5_3_eco.rpt w]
  puts $out "stage 5_3_eco"
  dict for {scene before} $slacks_before {
    lassign $before setup_before hold_before setup_tns_before hold_tns_before
    lassign [dict get $slacks_after $scene] setup_after hold_after setup_tns_after hold_tns_after
    puts $out [format "scene %-14s setup %7.1f -> %7.1f tns %8.1f -> %8.1f  hold %7.1f -> %7.1f tns %8.1f -> %8.1f" \
      $scene $setup_before $setup_after $setup_tns_before $setup_tns_after \
      $hold_before $hold_after $hold_tns_before $hold_tns_after]
  }
  puts $out "electrical violations $electrical_before -> $electrical_after"
  puts $out [join $lines "\n"]
  puts $out [design_figures]
  close $out
  puts [exec cat $reports/5_3_eco.rpt]
}

extract_routes $results/5_3_eco_before.spef
set slacks_before [scene_slacks]
set electrical_before [electrical_violations]
report_worst_paths $reports/5_3_eco_before.paths.rpt

set setup_misses {}
set hold_misses {}
dict for {scene slack} $slacks_before {
  lassign $slack setup hold
  if {$setup < 0} {
    lappend setup_misses $scene
  }
  if {$hold < 0} {
    lappend hold_misses $scene
  }
}

# NOTHING TO FIX
# The routed design goes on as it is, and the router does not run.
if {![llength $setup_misses] && ![llength $hold_misses] && $electrical_before == 0} {
  puts "eco: nothing to fix, 5_3_eco.odb is a copy of 5_2_route.odb"
  write_eco_report $slacks_before $electrical_before {"nothing to fix: no cell or net changed"}
  file copy -force $results/5_2_route.odb $results/5_3_eco.odb
  file mtime $results/5_3_eco.odb [clock seconds]
  puts "time 5_3_eco: [expr {[clock seconds] - $stage_start}] s"
  exit
}

# CELLS AND NETS BEFORE
# Fillers come out first, so that new and resized cells find room, and
# they stay out of the comparison.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set places [$inst getName] [list [$master getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set cells_before [cell_places]
set pins_before [net_pins]

# DESIGN RULES
# A few failing nets each get one buffer halfway between their driver and
# their loads. A full repair on the routed design also rebuffers the nets
# that merely lie near their limits: on the derivative it changed 2,031 nets
# for two slew misses of hold buffers with long wires, and the incremental
# route then overflowed. The full repair runs only for more failing nets.
set targeted_net_limit 20

proc failing_nets {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> name]} {
      foreach pin [get_pins -quiet $name] {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  return [dict keys $nets]
}

proc buffer_halfway {name buffer} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set net [$block findNet $name]
  set driver {}
  set load_x 0.0
  set load_y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      set load_x [expr {$load_x + $x}]
      set load_y [expr {$load_y + $y}]
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list $x $y]
    } else {
      set load_x [expr {$load_x + $x}]
      set load_y [expr {$load_y + $y}]
      incr loads
    }
  }
  if {![llength $driver] || !$loads} {
    return 0
  }
  lassign $driver x y
  set x [expr {($x + $load_x / $loads) / 2 / $dbu}]
  set y [expr {($y + $load_y / $loads) / 2 / $dbu}]
  insert_buffer -buffer_cell $buffer -net [get_nets $name] -location [list $x $y] \
    -buffer_name eco_slew -net_name eco_slew
  return 1
}

# REPAIR
foreach {layer_name adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer_name $adjustment
}
global_route -start_incremental
if {$electrical_before > 0} {
  set nets [failing_nets]
  if {[llength $nets] && [llength $nets] <= $targeted_net_limit} {
    set count 0
    foreach name $nets {
      incr count [buffer_halfway $name $slew_buffer]
    }
    puts "eco: [llength $nets] failing nets, $count buffered halfway"
  } else {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}[tool_options repair_design]
  }
}
if {[llength $setup_misses]} {
  repair_setup
}
if {[llength $hold_misses]} {
  repair_hold
}

# Hold repair can leave a few endpoints that still miss. Each gets a buffer
# of its own ahead of its pin, a round at a time.
proc hold_endpoints {} {
  global scenes
  set pins {}
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
        -group_path_count 1000 -endpoint_path_count 1] {
      dict set pins [get_full_name [$path pin]] 1
    }
  }
  return [dict keys $pins]
}

for {set round 1} {$round <= $hold_buffer_rounds} {incr round} {
  set endpoints [hold_endpoints]
  if {![llength $endpoints]} {
    break
  }
  puts "eco: round $round, [llength $endpoints] hold endpoints left"
  foreach pin $endpoints {
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] \
      -buffer_name eco_hold -net_name eco_hold
  }
}

# LEGALIZATION
# Cells that the repair left as they were are locked, so that only new and
# resized cells move and the wires of the others stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  set place [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  if {$place eq [dict get $cells_before $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
# The hold repair also shifts a few neighbours to make room, and those
# count as moved.
set cells_after [cell_places]
set added {}
set resized {}
set moved {}
set removed {}
dict for {name place} $cells_after {
  set master [lindex $place 0]
  if {![dict exists $cells_before $name]} {
    lappend added "$name $master"
    continue
  }
  set before [dict get $cells_before $name]
  if {$master ne [lindex $before 0]} {
    lappend resized "$name [lindex $before 0] -> $master"
  } elseif {$place ne $before} {
    lappend moved "$name $master"
  }
}
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed "$name [lindex $place 0]"
  }
}

# A net is routed again where a pin joined or left it, or where one of its
# cells was resized or moved.
set changed_cells {}
foreach entry [concat $added $resized $moved] {
  dict set changed_cells [lindex $entry 0] 1
}
set rerouted {}
set new_nets {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name]} {
    lappend new_nets $name
    continue
  }
  set changed [expr {[dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed_cells [string range $pin 0 [string last / $pin]-1]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend rerouted $name
  }
}

# FILL
set fillers {}
foreach vt $vt_flavors {
  foreach cell $fill_cells {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ROUTE
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# TIMING AFTER
extract_routes $results/5_3_eco.spef
set slacks_after [scene_slacks]
set electrical_after [electrical_violations]
report_worst_paths $reports/5_3_eco_after.paths.rpt
set lines [list [format "instances added %d, resized %d, moved %d, removed %d" \
  [llength $added] [llength $resized] [llength $moved] [llength $removed]] \
  [format "nets rerouted %d, new nets %d" [llength $rerouted] [llength $new_nets]]]
foreach {kind entries} [list added $added resized $resized moved $moved removed $removed \
    rerouted $rerouted new $new_nets] {
  foreach entry $entries {
    lappend lines "$kind $entry"
  }
}
write_eco_report $slacks_after $electrical_after $lines
save_stage 5_3_eco

# CHECKS
# Timing that the repair could not mend is listed, and sign-off judges it.
set misses {}
dict for {scene slack} $slacks_after {
  lassign $slack setup hold
  if {$setup < 0} {
    lappend misses [format "%s setup slack %.1f ps" $scene $setup]
  }
  if {$hold < 0} {
    lappend misses [format "%s hold slack %.1f ps" $scene $hold]
  }
}
if {$electrical_after > 0} {
  lappend misses "$electrical_after electrical violations"
}
report_faults eco_timing $misses

set faults {}
check_antennas -report_file $reports/5_3_eco_antenna.rpt
set antennas [ant::antenna_violation_count]
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
set markers 0
if {[file exists $reports/5_3_eco_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $reports/5_3_eco_drc.rpt]]
}
if {$markers > 0} {
  lappend faults "$markers routing violations, see $reports/5_3_eco_drc.rpt"
}
set faults [concat $faults [check_supplies 1]]
if {[report_faults eco $faults]} {
  error "eco: [llength $faults] faults"
}
