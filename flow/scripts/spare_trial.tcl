source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/checks.tcl
source $settings_dir/route.tcl
source $settings_dir/finish.tcl
source $flow_dir/scripts/def_compare.tcl

proc eco_tool_options {command} {
  return {}
}
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

# START
# The copy of the routed top in the trial's folder, with the parasitics that
# the final stage extracted from it.
set session_start [clock milliseconds]
set start_dir $::env(START_DIR)
set ::clock_tree_built 1
read_liberty_corners {slow fast}
read_db $start_dir/6_final.odb
read_modes {slow fast}
set_wire_values
set_cell_limits
read_spef $start_dir/6_final.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes [lmap scene [sta::scenes] { $scene name }]
set slow_scenes [lsearch -all -inline $scenes *_slow]
set fast_scenes [lsearch -all -inline $scenes *_fast]

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc scene_slacks {} {
  global scenes
  set slacks {}
  foreach scene $scenes {
    dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $slacks
}
set slacks_before [scene_slacks]

# Worst slack of the paths through a pin in a scene, or nothing if no path is
# timed through it there.
proc pin_slack {pin scene delay} {
  set paths [find_timing_paths -through $pin -scenes $scene -path_delay $delay]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# SPARE GROUPS
# The spare list of the spare stage gives every group's inverters and tie
# cell. A group serves the trial only while both inverters are unused: input
# on the group's tie net, output open.
set spare_list [open $start_dir/spares.csv]
gets $spare_list
set spares {}
while {[gets $spare_list line] >= 0} {
  lassign [split $line ,] name cell group region
  dict set spares $group region $region
  dict set spares $group [string range $name [string length spare_${group}_] end] [$block findInst $name]
}
close $spare_list

proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

set groups {}
dict for {group roles} $spares {
  set free 1
  foreach role {inv_0 inv_1 tie} {
    if {![dict exists $roles $role] || [dict get $roles $role] eq "NULL"} {
      set free 0
    }
  }
  if {$free} {
    set inverters [list [dict get $roles inv_0] [dict get $roles inv_1]]
    set tie_net [[output_pin [dict get $roles tie]] getNet]
    foreach inst $inverters {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ($tie_net eq "NULL" || [$iterm getNet] ne $tie_net)} {
          set free 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set free 0
        }
      }
    }
  }
  if {!$free} {
    puts "trial: group $group skipped, its inverters are not both free"
    continue
  }
  lassign [cell_center [lindex $inverters 0]] x0 y0
  lassign [cell_center [lindex $inverters 1]] x1 y1
  lappend groups [dict create name $group region [dict get $roles region] inverters $inverters \
    tie $tie_net center [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
}
puts "trial: [llength $groups] spare groups with both inverters free"
if {![llength $groups]} {
  error "trial: no spare group with two free inverters in $start_dir/spares.csv"
}

# NETS LEFT ALONE
# The scan enable, test mode and the resets are followed from their ports
# through buffers and inverters, and so are the nets of the synchronizers and
# clock muxes, so that no net of theirs is chosen.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}

proc repeater_tree {nets} {
  set reached {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $reached $net]} {
      continue
    }
    dict set reached $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $reached]
}

set held_ports [list $scan_enable test_mode rst_n cfg_rst_n]
set held_sources {}
foreach bterm [$block getBTerms] {
  if {[matches_any [$bterm getName] $held_ports] && [$bterm getNet] ne "NULL"} {
    lappend held_sources [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  foreach scope $scan_exclude {
    if {[string match $scope.* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend held_sources [$iterm getNet]
        }
      }
    }
  }
}
set held_nets {}
foreach net [repeater_tree $held_sources] {
  dict set held_nets $net 1
}
foreach net [sta::find_all_clk_nets] {
  dict set held_nets $net 1
}
puts "trial: [dict size $held_nets] nets of clocks, scan enable, test mode, resets, synchronizers and clock muxes left alone"

# CANDIDATE NETS
# A candidate is a signal net of the top's own cells with one driver and a
# few loads, every pin within reach of the group's inverters, routed, held by
# nothing, and away from clock and scan pins. Its paths must keep a wide setup
# margin in every mode at the slow corner and a hold margin at the fast one.
set reach_um 12.0
set max_loads 4
set setup_margin_ps 250.0
set hold_margin_ps 20.0
set held_pins {SE SI CLK}

proc ordinary_cell {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isBlock] && ![$inst isDoNotTouch] &&
    ![string match spare_* [$inst getName]]}
}

proc net_candidate {net center reach} {
  global held_nets max_loads held_pins
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] ||
      [dict exists $held_nets $net] || [llength [$net getBTerms]] || [$net getWire] eq "NULL"} {
    return {}
  }
  set driver ""
  set loads {}
  set places {}
  foreach iterm [$net getITerms] {
    if {![ordinary_cell [$iterm getInst]]} {
      return {}
    }
    set place [pin_place $iterm]
    if {[distance $place $center] > $reach} {
      return {}
    }
    lappend places $place
    if {[$iterm isOutputSignal]} {
      if {$driver ne ""} {
        return {}
      }
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] in $held_pins || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        return {}
      }
      lappend loads $iterm
    } else {
      return {}
    }
  }
  if {$driver eq "" || ![llength $loads] || [llength $loads] > $max_loads} {
    return {}
  }
  # A flop's output that reaches the next scan input through repeaters is
  # part of a chain too.
  foreach reached [repeater_tree [list $net]] {
    foreach iterm [$reached getITerms] {
      if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] in $held_pins ||
          [[$iterm getMTerm] getSigType] eq "CLOCK")} {
        return {}
      }
    }
  }
  return [list $driver $loads $places]
}

proc net_slacks {driver} {
  global slow_scenes fast_scenes
  set pin [sta::db_to_sta_pin $driver]
  if {[get_property $pin is_clock]} {
    return {}
  }
  set slacks {}
  foreach scene $slow_scenes {
    dict set slacks $scene setup [pin_slack $pin $scene max]
  }
  foreach scene $fast_scenes {
    dict set slacks $scene hold [pin_slack $pin $scene min]
  }
  return $slacks
}

proc slacks_fit {slacks} {
  global setup_margin_ps hold_margin_ps
  if {![llength $slacks]} {
    return 0
  }
  dict for {scene entry} $slacks {
    dict for {check slack} $entry {
      set margin [expr {$check eq "setup" ? $setup_margin_ps : $hold_margin_ps}]
      if {$slack eq "" || $slack < $margin} {
        return 0
      }
    }
  }
  return 1
}

# The wire that the fix adds is estimated as the driver to the first
# inverter, the first to the second, and the second to each load.
proc added_wire {group driver loads} {
  lassign [dict get $group inverters] first second
  set first_place [cell_center $first]
  set second_place [cell_center $second]
  set length [expr {[distance [pin_place $driver] $first_place] + [distance $first_place $second_place]}]
  foreach load $loads {
    set length [expr {$length + [distance $second_place [pin_place $load]]}]
  }
  return $length
}

set reach [expr {round($reach_um * $dbu)}]
set nearby {}
foreach inst [$block getInsts] {
  if {![ordinary_cell $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach group $groups {
    if {[distance [list $x $y] [dict get $group center]] > $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nearby [dict get $group name] [$iterm getNet] 1
      }
    }
  }
}

set candidates {}
set inspected 0
foreach group $groups {
  if {![dict exists $nearby [dict get $group name]]} {
    continue
  }
  foreach net [dict keys [dict get $nearby [dict get $group name]]] {
    set found [net_candidate $net [dict get $group center] $reach]
    if {![llength $found]} {
      continue
    }
    incr inspected
    lassign $found driver loads places
    set slacks [net_slacks $driver]
    if {![slacks_fit $slacks]} {
      continue
    }
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend candidates [dict create group $group net $net driver $driver loads $loads \
      slacks $slacks span $span added [added_wire $group $driver $loads]]
  }
}
puts "trial: $inspected nets near the groups pass the structural rules, [llength $candidates] also the timing margins"
if {![llength $candidates]} {
  error "trial: no net within $reach_um um of a free group keeps $setup_margin_ps ps of setup and $hold_margin_ps ps of hold"
}

# The candidate with the least added wire is taken, then the shortest.
set candidates [lsort -command {apply {{a b} {
  set order [expr {[dict get $a added] - [dict get $b added]}]
  if {$order == 0} {
    set order [expr {[dict get $a span] - [dict get $b span]}]
  }
  if {$order == 0} {
    set order [string compare [[dict get $a net] getName] [[dict get $b net] getName]]
  }
  return $order
}}} $candidates]
set choice [lindex $candidates 0]
set group [dict get $choice group]
set group_name [dict get $group name]
set net [dict get $choice net]
set net_name [$net getName]
set driver [dict get $choice driver]
set loads [dict get $choice loads]
lassign [dict get $group inverters] first_inverter second_inverter
set tie_net [dict get $group tie]

set why {}
lassign [dict get $group center] x y
lappend why "group $group_name ([dict get $group region]), inverters [$first_inverter getName] and\
  [$second_inverter getName] at ([um $x], [um $y]) um"
lappend why "net $net_name, driver [pin_name $driver] ([[[$driver getInst] getMaster] getName]),\
  [llength $loads] loads: [join [lmap load $loads { pin_name $load }] {, }]"
lappend why [format "every pin within %.1f um of the inverters, pin span %s um, routed length %s um,\
  estimated added wire %s um" $reach_um [um [dict get $choice span]] [um [[$net getWire] getLength]] \
  [um [dict get $choice added]]]
dict for {scene entry} [dict get $choice slacks] {
  dict for {check slack} $entry {
    lappend why [format "%s %s slack %.1f ps (margin %.0f ps)" $scene $check $slack \
      [expr {$check eq "setup" ? $setup_margin_ps : $hold_margin_ps}]]
  }
}
lappend why "chosen as the least added wire among [llength $candidates] candidates near [llength $groups] free groups"
foreach line $why {
  puts "trial: $line"
}

# CELLS AND NETS BEFORE
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] { pin_name $iterm }]
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set cells_before [cell_places]
set pins_before [net_pins]

# EDIT
# driver -> first inverter -> second inverter -> the net's loads. The
# inverters are dont_touch, and are let go only while they are rewired.
set edit_start [clock milliseconds]
foreach {layer_name adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer_name $adjustment
}
global_route -start_incremental

set middle_net [odb::dbNet_create $block spare_${group_name}_inv_0_out]
set load_net [odb::dbNet_create $block spare_${group_name}_inv_1_out]
set held [list $first_inverter [$first_inverter isDoNotTouch] $second_inverter [$second_inverter isDoNotTouch] \
  $tie_net [$tie_net isDoNotTouch]]
foreach {object state} $held {
  $object setDoNotTouch 0
}
foreach load $loads {
  $load disconnect
  $load connect $load_net
}
set first_input [input_pin $first_inverter]
$first_input disconnect
$first_input connect $net
[output_pin $first_inverter] connect $middle_net
set second_input [input_pin $second_inverter]
$second_input disconnect
$second_input connect $middle_net
[output_pin $second_inverter] connect $load_net
foreach {object state} $held {
  $object setDoNotTouch $state
}

# CHANGES
set cells_after [cell_places]
set cell_changes {}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend cell_changes "added $name"
  } elseif {$place ne [dict get $cells_before $name]} {
    lappend cell_changes "changed $name [dict get $cells_before $name] -> $place"
  }
}
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend cell_changes "removed $name"
  }
}
if {[llength $cell_changes]} {
  error "trial: the edit changed cells: [join $cell_changes {; }]"
}

set changed_nets {}
set new_nets {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name]} {
    lappend new_nets $name
  } elseif {[dict get $pins_before $name] ne $pins} {
    lappend changed_nets $name
  }
}
set rewired_cells [lsort -unique [concat [list [$first_inverter getName] [$second_inverter getName]] \
  [lmap load $loads { [$load getInst] getName }]]]

# ROUTE
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_start [clock milliseconds]
detailed_route -output_drc $reports/spare_trial_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1 {*}[eco_tool_options detailed_route]
set route_end [clock milliseconds]

write_def $results/spare_trial.def
write_verilog -remove_cells $physical_cells $results/spare_trial.v
write_db $results/spare_trial.odb
set write_end [clock milliseconds]

# TIMING AFTER
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/spare_trial.spef
read_spef $results/spare_trial.spef
set slacks_after [scene_slacks]
set load_pin [sta::db_to_sta_pin [output_pin $second_inverter]]
set net_after {}
foreach scene $slow_scenes {
  dict set net_after $scene setup [pin_slack $load_pin $scene max]
}
foreach scene $fast_scenes {
  dict set net_after $scene hold [pin_slack $load_pin $scene min]
}
set paths [open $reports/spare_trial_paths.rpt w]
foreach scene $scenes {
  set delay [expr {$scene in $slow_scenes ? "max" : "min"}]
  with_output_to_variable text {
    report_checks -through $load_pin -path_delay $delay -scenes $scene -fields {slew capacitance fanout} -digits 1
  }
  puts $paths "scene $scene\n$text"
}
close $paths

# ROUTING COMPARED
set comparison [def_compare $start_dir/6_final.def $results/spare_trial.def [concat $changed_nets $new_nets]]
set section_changes [dict get $comparison sections]
set rewired_nets [dict get $comparison rewired]
set moved_nets [dict get $comparison moved]
set changed_layers [dict get $comparison layers]
set layers_by_net [dict get $comparison layers_by_net]
set other_layers [dict get $comparison other_layers]
set compare_end [clock milliseconds]

# REPORT
proc ps {slack} {
  expr {$slack eq "" ? "none" : [format %.1f $slack]}
}

proc seconds {from to} {
  format %.1f [expr {($to - $from) / 1000.0}]
}

set lines {}
lappend lines "spare trial on the routed top: [file normalize $start_dir/6_final.odb]"
lappend lines ""
lappend lines "CHOICE"
lappend lines {*}$why
lappend lines ""
lappend lines "EDIT"
lappend lines "cells added 0, removed 0, moved 0, resized 0, fill untouched"
lappend lines "cells rewired [llength $rewired_cells]: [join $rewired_cells {, }]"
lappend lines "nets with changed pins [llength $changed_nets]: [join $changed_nets {, }]"
lappend lines "new nets [llength $new_nets]: [join $new_nets {, }]"
lappend lines ""
lappend lines "TIME"
lappend lines "edit and global route [seconds $edit_start $route_start] s, detailed route [seconds $route_start $route_end] s, DEF, netlist and database [seconds $route_end $write_end] s"
lappend lines "whole session [seconds $session_start $compare_end] s, with loading, extraction and the DEF comparison"
lappend lines ""
lappend lines "ROUTER"
lappend lines "nets whose wiring changed: [expr {[llength $rewired_nets] + [llength $moved_nets]}], of which [llength $rewired_nets] edited and [llength $moved_nets] others"
foreach name $rewired_nets {
  lappend lines "edited $name: [join [dict get $layers_by_net $name] {, }]"
}
foreach name $moved_nets {
  lappend lines "moved $name: [join [dict get $layers_by_net $name] {, }]"
}
set layer_counts {}
foreach layer [lsort -dictionary [dict keys $changed_layers]] {
  lappend layer_counts "$layer [dict get $changed_layers $layer]"
}
lappend lines "routing statements changed by layer: [join $layer_counts {, }]"
lappend lines "layers changed other than metal and via: [expr {[llength $other_layers] ? [join $other_layers {, }] : "none"}]"
lappend lines "DEF sections changed other than NETS: [expr {[llength $section_changes] ? [join $section_changes {, }] : "none"}]"
lappend lines ""
lappend lines "TIMING"
foreach scene $scenes {
  set check [expr {$scene in $slow_scenes ? "setup" : "hold"}]
  set before [dict get [dict get $choice slacks] $scene $check]
  set after [dict get $net_after $scene $check]
  lassign [dict get $slacks_before $scene] setup_before hold_before
  lassign [dict get $slacks_after $scene] setup_after hold_after
  lappend lines [format "%-12s net %s %7s -> %7s ps, design setup %7.1f -> %7.1f, hold %6.1f -> %6.1f" \
    $scene $check [ps $before] [ps $after] $setup_before $setup_after $hold_before $hold_after]
}

# CHECKS
set faults [def_compare_faults $comparison]
dict for {scene entry} $net_after {
  dict for {check slack} $entry {
    if {$slack eq "" || $slack < 0} {
      lappend faults "$scene $check through [get_full_name $load_pin]: [expr {$slack eq "" ? "no path" : "$slack ps"}]"
    }
  }
}
if {[electrical_violations] > 0} {
  lappend faults "[electrical_violations] electrical violations"
}
check_antennas -report_file $reports/spare_trial_antenna.rpt
set antennas [ant::antenna_violation_count]
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
set markers 0
if {[file exists $reports/spare_trial_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $reports/spare_trial_drc.rpt]]
}
if {$markers > 0} {
  lappend faults "$markers routing violations, see $reports/spare_trial_drc.rpt"
}
set faults [concat $faults [check_supplies 1]]
lappend lines ""
lappend lines "CHECKS"
lappend lines "antenna violations $antennas, routing violations $markers, electrical violations [electrical_violations]"
lappend lines "faults [llength $faults]"
foreach fault $faults {
  lappend lines "fault $fault"
}

set out [open $reports/spare_trial.rpt w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
if {[report_faults spare_trial $faults]} {
  error "trial: [llength $faults] faults"
}
