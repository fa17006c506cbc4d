# Each check returns the faults that it found, one line each.

# CONSTRAINTS
# Inputs that are bounded by a set_max_delay alone, such as an asynchronous
# reset, may go without an input delay when the settings name them.
proc check_constraints {} {
  global modes inputs_without_delay
  set faults {}
  foreach mode $modes {
    set_mode $mode
    with_output_to_variable text {
      check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
        -loops -generated_clocks -clock_gating
    }
    foreach line [split [string trim $text] "\n"] {
      if {[string trim $line] ne ""} {
        lappend faults "$mode: [string trim $line]"
      }
    }
    with_output_to_variable text { check_setup -verbose -no_input_delay }
    foreach line [lrange [split [string trim $text] "\n"] 1 end] {
      set port [string trim $line]
      if {$port ne "" && $port ni $inputs_without_delay} {
        lappend faults "$mode: input $port has no input delay"
      }
    }
  }
  set_mode [lindex $modes 0]
  return $faults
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
