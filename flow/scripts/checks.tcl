# Each check returns the faults that it found, one line each.

# CONSTRAINTS
# The timer's own check runs in every mode. Some of its findings are no fault
# and are dropped: a clock pin that the mode holds constant, an endpoint that
# still has a finite slack through a block's timing view, and ports that the
# settings name as bounded by a set_max_delay alone, such as an asynchronous
# reset.
proc check_constraints {} {
  global modes inputs_without_delay outputs_without_delay
  set faults {}
  foreach mode $modes {
    set_mode $mode
    with_output_to_variable text { check_setup -verbose }
    set kind ""
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {$line eq ""} {
        continue
      }
      if {[string match Warning:* $line]} {
        set kind $line
        continue
      }
      if {![constraint_fault $kind $line]} {
        continue
      }
      lappend faults "$mode: $kind $line"
    }
  }
  set_mode [lindex $modes 0]
  return $faults
}

proc constraint_fault {kind name} {
  global inputs_without_delay outputs_without_delay
  if {[string match "*missing set_input_delay*" $kind]} {
    return [expr {![matches_any $name $inputs_without_delay]}]
  }
  if {[string match "*missing set_output_delay*" $kind]} {
    return [expr {![matches_any $name $outputs_without_delay]}]
  }
  if {[string match "*unclocked*" $kind]} {
    set pin [get_pins -quiet $name]
    return [expr {$pin eq "" || [sta::pin_sim_logic_value $pin] ni {0 1}}]
  }
  if {[string match "*unconstrained endpoints*" $kind]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    return [expr {$pin eq "" || [finite_slack $pin] == 0}]
  }
  return 1
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc finite_slack {pin} {
  foreach property {slack_max slack_min} {
    set slack [get_property $pin $property]
    if {$slack ne "" && abs($slack) < 1e20} {
      return 1
    }
  }
  return 0
}

# MACROS
# A macro must be fixed, inside the core, on the manufacturing grid and clear
# of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name: not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name: outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend faults "$name: off the manufacturing grid at $x $y"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name: overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $faults
}

# SUPPLIES
# Before legalization no cell sits on a rail, so only the grid itself is
# traced then.
proc check_supplies {legal} {
  set block [ord::get_db_block]
  set faults {}
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 20} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName]: supply pin not on a $type net"
        }
      }
    }
  }
  if {$open > 20} {
    lappend faults "... $open supply pins in all"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net [$net getName] {*}$options} result] || $result != 1} {
      lappend faults "[$net getName]: check_power_grid failed"
    }
  }
  return $faults
}

# ROUTING
proc route_overflow {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  $category getMarkerCount
}

proc report_faults {name faults} {
  foreach fault $faults {
    puts "ERROR: $name: $fault"
  }
  if {[llength $faults]} {
    puts "check $name: [llength $faults] faults"
  } else {
    puts "check $name: clean"
  }
  return [llength $faults]
}
