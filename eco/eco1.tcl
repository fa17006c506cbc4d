source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/checks.tcl
source $settings_dir/route.tcl
source $::env(ECO_DIR)/settings.tcl

# Options that only the flow's own place and route tool knows come from the
# ECO's hooks. Plain OpenROAD runs the same commands without them.
proc eco_tool_options {command} {
  return {}
}
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

# START
# Release 1.1's final top database and its extracted parasitics, with the
# ECO's constraints, in which scan_en is timed to the new gates in shift.
set ::clock_tree_built 1
read_liberty_corners {slow fast}
read_db $::env(START_DB)
read_modes {slow fast}
set_wire_values
set_cell_limits
read_spef $::env(START_SPEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes [lmap scene [sta::scenes] { $scene name }]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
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

# CELLS AND NETS BEFORE
proc is_fill {master} {
  global fill_masters
  foreach pattern $fill_masters {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} {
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

set cells_before [cell_places]
set pins_before [net_pins]

# Every start cell but the fill is held, so that no command below resizes or
# moves it.
foreach inst [$block getInsts] {
  if {![is_fill [$inst getMaster]]} {
    $inst setDoNotTouch 1
  }
}

# SRAMS AND THEIR ENABLES
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_cells} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != $sram_count} {
  error "eco1: found [llength $srams] SRAMs, expected $sram_count"
}

# SHIFT ENABLE TREE
# The tree is walked from the port through its buffers. A trunk net drives
# further buffers of the tree, and a leaf net drives only scan flops, clock
# gates and lanes. The gates take scan_en from the nearest trunk net, ahead
# of the leaves, which hold the shift mode's case analysis.
proc tree_nets {port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  set trunks {}
  set leaves {}
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend buffers [$iterm getInst]
      } else {
        incr others
      }
    }
    if {[llength $buffers] && $net ne $start} {
      lappend trunks $net
    }
    if {![llength $buffers] || $others} {
      lappend leaves $net
    }
    foreach buffer $buffers {
      lappend queue [[$buffer findITerm Y] getNet]
    }
  }
  return [list $trunks $leaves]
}
lassign [tree_nets $scan_enable_port] trunk_nets leaf_nets
puts "eco1: scan_en tree has [llength $trunk_nets] trunk nets and [llength $leaf_nets] leaf nets"

# A leaf net that also drives a buffer, or a trunk net that drives anything
# but buffers, would break the case analysis of shift.
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      error "eco1: trunk net [$net getName] drives [[$iterm getInst] getName]"
    }
  }
}

# Nearest point of a net's pins to a location, in database units.
proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      continue
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# FREE SITES
# A routed and filled design has no empty site. A gap is a run of sites that
# only fill cells cover, and each new cell takes the gap nearest its pin.
proc row_gaps {row} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set busy {}
  foreach inst [$block getInsts] {
    if {[is_fill [$inst getMaster]]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
      continue
    }
    if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} {
      continue
    }
    lappend busy [list [$cell xMin] [$cell xMax]]
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area yMax] <= [$box yMin] || [$area yMin] >= [$box yMax]} {
      continue
    }
    lappend busy [list [$area xMin] [$area xMax]]
  }
  set gaps {}
  set x [$box xMin]
  foreach span [lsort -integer -index 0 $busy] {
    lassign $span low high
    if {$low > $x} {
      lappend gaps [list $x $low]
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$box xMax]} {
    lappend gaps [list $x [$box xMax]]
  }
  return $gaps
}

proc rows_near {y reach} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {abs(([$box yMin] + [$box yMax]) / 2 - $y) <= $reach} {
      lappend rows $row
    }
  }
  return $rows
}

# Site nearest to (x, y) with room for width, as {distance row x}.
proc nearest_site {x y width reach} {
  set best {}
  foreach row [rows_near $y $reach] {
    set box [$row getBBox]
    set pitch [[$row getSite] getWidth]
    set origin [$box xMin]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach gap [row_gaps $row] {
      lassign $gap low high
      set low [expr {$origin + int(ceil(double($low - $origin) / $pitch)) * $pitch}]
      set last [expr {$high - $width}]
      if {$last < $low} {
        continue
      }
      set place [expr {$origin + int(round(double($x - $width / 2 - $origin) / $pitch)) * $pitch}]
      set place [expr {min(max($place, $low), $origin + int(floor(double($last - $origin) / $pitch)) * $pitch)}]
      if {$place < $low} {
        continue
      }
      set distance [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $row $place]
      }
    }
  }
  return $best
}

# Fill cells under a new cell are removed, and their names kept for the record.
set fill_removed {}
proc clear_fill {row x width} {
  global fill_removed
  set box [$row getBBox]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill [$inst getMaster]]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} {
      continue
    }
    if {[$cell xMin] >= $x + $width || [$cell xMax] <= $x} {
      continue
    }
    lappend fill_removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
}

proc place_new_cell {inst x y} {
  global site_reach
  set master [$inst getMaster]
  set width [$master getWidth]
  set found [nearest_site $x $y $width $site_reach]
  if {![llength $found]} {
    error "eco1: no free site for [$inst getName] within [um $site_reach] um of ([um $x], [um $y])"
  }
  lassign $found distance row place
  clear_fill $row $place $width
  $inst setOrient [$row getOrient]
  $inst setLocation $place [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  puts "eco1: [$inst getName] [$master getName] at ([um $place], [um [[$row getBBox] yMin]]), [um $distance] um from its pin"
}

# GATES
# Each chip enable becomes the old enable AND NOT scan_en: an inverter of
# scan_en and a two-input AND beside the macro's ce_in pin.
global_route -start_incremental
set gates {}
set touched {}
foreach sram $srams {
  set pin [$sram findITerm $sram_enable_pin]
  lassign [$pin getAvgXY] found x y
  set enable [$pin getNet]
  set trunk ""
  set trunk_distance ""
  foreach net $trunk_nets {
    set distance [net_distance $net $x $y]
    if {$trunk eq "" || $distance < $trunk_distance} {
      set trunk $net
      set trunk_distance $distance
    }
  }
  set name [string map {. _} [$sram getName]]
  set and_cell [odb::dbInst_create $block [$db findMaster $and_master] ${name}_ce_gate]
  set inv_cell [odb::dbInst_create $block [$db findMaster $inverter_master] ${name}_se_inv]
  set gated [odb::dbNet_create $block ${name}_ce_gated]
  set inverted [odb::dbNet_create $block ${name}_se_n]

  # The macro is held like every start cell, and is let go only to move its
  # enable pin to the gate.
  $sram setDoNotTouch 0
  $pin disconnect
  $pin connect $gated
  $sram setDoNotTouch 1
  [$and_cell findITerm $and_enable_pin] connect $enable
  [$and_cell findITerm $and_shift_pin] connect $inverted
  [$and_cell findITerm $and_output_pin] connect $gated
  # The tree's nets are held since the place stage, and the trunk net is let
  # go only to take the inverter's input.
  set held [$trunk isDoNotTouch]
  $trunk setDoNotTouch 0
  [$inv_cell findITerm A] connect $trunk
  $trunk setDoNotTouch $held
  [$inv_cell findITerm Y] connect $inverted

  place_new_cell $and_cell $x $y
  lassign [[$and_cell findITerm $and_shift_pin] getAvgXY] found ax ay
  place_new_cell $inv_cell $ax $ay
  lappend gates [list $sram $and_cell $inv_cell $enable $trunk]
  puts "eco1: [$sram getName] enable [$enable getName], scan_en from [$trunk getName] ([um $trunk_distance] um)"
}
global_connect
check_placement -verbose

# FILL
set fillers {}
foreach vt $vt_flavors {
  foreach cell $fill_cells {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO1_FILLER_ $fillers
global_connect
check_placement -verbose

# CHANGES
set cells_after [cell_places]
set added {}
set changed {}
set removed {}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added "$name [lindex $place 0]"
  } elseif {$place ne [dict get $cells_before $name]} {
    lappend changed "$name [dict get $cells_before $name] -> $place"
  }
}
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed "$name [lindex $place 0]"
  }
}
if {[llength $changed] || [llength $removed]} {
  error "eco1: start cells changed: [concat $changed $removed]"
}
set fill_added {}
foreach inst [$block getInsts] {
  if {[string match ECO1_FILLER_* [$inst getName]]} {
    lappend fill_added "[$inst getName] [[$inst getMaster] getName]"
  }
}

# A net is routed again where a pin joined or left it.
set rerouted {}
set new_nets {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name]} {
    lappend new_nets $name
  } elseif {[dict get $pins_before $name] ne $pins} {
    lappend rerouted $name
  }
}

# ROUTE
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco1_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1 {*}[eco_tool_options detailed_route]

# TIMING AFTER
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco1.spef
read_spef $results/eco1.spef
set slacks_after [scene_slacks]

set out [open $reports/eco1.rpt w]
puts $out "stage eco1"
dict for {scene before} $slacks_before {
  lassign $before setup_before hold_before
  lassign [dict get $slacks_after $scene] setup_after hold_after
  puts $out [format "scene %-14s setup %7.1f -> %7.1f  hold %7.1f -> %7.1f" \
    $scene $setup_before $setup_after $hold_before $hold_after]
}
foreach gate $gates {
  lassign $gate sram and_cell inv_cell
  set pin [get_pins "[$sram getName]/$sram_enable_pin"]
  foreach scene $scenes {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $scene] 0]
      if {$path ne ""} {
        puts $out [format "enable %s %s %s slack %.1f ps from %s" [get_full_name $pin] $scene \
          [dict get {max setup min hold} $delay] [get_property $path slack] \
          [get_full_name [get_property $path startpoint]]]
      }
    }
  }
}
puts $out [format "cells added %d, resized 0, moved 0, removed 0; fill cells removed %d, added %d" \
  [llength $added] [llength $fill_removed] [llength $fill_added]]
puts $out [format "nets rerouted %d, new nets %d" [llength $rerouted] [llength $new_nets]]
foreach {kind entries} [list added $added fill_removed $fill_removed fill_added $fill_added \
    rerouted $rerouted new $new_nets] {
  foreach entry $entries {
    puts $out "$kind $entry"
  }
}
puts $out [design_figures]
close $out
puts [exec cat $reports/eco1.rpt]

# scan_en in shift, by scene, for the run record
with_output_to_variable text {
  foreach scene {shift_slow shift_fast} {
    foreach delay {max min} {
      report_checks -from [get_ports $scan_enable_port] -path_delay $delay -scenes $scene \
        -group_path_count 6 -endpoint_path_count 1 -format end
    }
  }
}
set out [open $reports/eco1_scan_en.rpt w]
puts $out $text
close $out

save_stage 5_3_eco

# CHECKS
set faults {}
dict for {scene slack} $slacks_after {
  lassign $slack setup hold
  if {$setup < 0} {
    lappend faults [format "%s setup slack %.1f ps" $scene $setup]
  }
  if {$hold < 0} {
    lappend faults [format "%s hold slack %.1f ps" $scene $hold]
  }
}
if {[electrical_violations] > 0} {
  lappend faults "[electrical_violations] electrical violations"
}
check_antennas -report_file $reports/eco1_antenna.rpt
set antennas [ant::antenna_violation_count]
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
set markers 0
if {[file exists $reports/eco1_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $reports/eco1_drc.rpt]]
}
if {$markers > 0} {
  lappend faults "$markers routing violations, see $reports/eco1_drc.rpt"
}
set faults [concat $faults [check_supplies 1]]
if {[report_faults eco1 $faults]} {
  error "eco1: [llength $faults] faults"
}
