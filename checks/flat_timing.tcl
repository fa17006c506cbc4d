# INPUTS
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set env_prefix FLAT
source [file join [file dirname [info script]] flat_read.tcl]

# Every driver with a load must be annotated. The adders' unused carry
# outputs drive dangling nets that the extraction leaves out, so a driver
# alone on its net is only counted.
set listing ""
set unloaded 0
foreach line [split $annotation "\n"] {
  set indent [expr {[string length $line] - [string length [string trimleft $line]]}]
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  # A partly annotated driver is followed by its unreached loads, indented once more.
  if {$indent > 1 && $listing eq "partially_unannotated"} {
    continue
  }
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    set listing [expr {$partial eq "" ? "unannotated" : "partially_unannotated"}]
    figure ${listing}_drivers $count
    continue
  }
  set net ""
  set driver [get_pins -quiet $line]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $line] ne ""} {
    set driver [get_ports $line]
    set net [get_nets -quiet $line]
  }
  if {$listing eq "" || $driver eq ""} {
    figure unparsed_line "parasitic annotation: $line"
    continue
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
    incr unloaded
  } else {
    figure ${listing}_loaded $line
  }
}
figure unloaded_unannotated $unloaded
figure section parasitics

# CONSTRAINTS
# The mode's constraints are read as at sign-off, after the clock tree.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
source $::env(FLAT_SDC)
set scale [expr {[sta::time_ui_sta 1.0] / 1e-12}]
foreach name {clk_a clk_b} {
  set clock [get_clocks -quiet $name]
  figure period "$name [expr {$clock eq "" ? "none" : [format %.3f [expr {[get_property $clock period] * $scale}]]}]"
}

# SLACK
proc ps {value} {
  global scale
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e20} {
    return inf
  }
  format %.1f [expr {$value * $scale}]
}

figure setup_wns_ps [ps [worst_slack -max]]
figure setup_tns_ps [ps [total_negative_slack -max]]
figure hold_wns_ps [ps [worst_slack -min]]
figure hold_tns_ps [ps [total_negative_slack -min]]
foreach {kind end} {max setup min hold} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1]
  foreach path $paths {
    figure ${end}_worst_path "[ps [get_property $path slack]] from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
}
figure section slack

# CLOCK ARRIVALS
# Each flop's figure is the late arrival of the rising clock at its clock
# pin, 5% derate included. A core flop must be reached by the mode's clock
# alone, or by the register port's clock. The mode's side of every clock mux
# counts for insertion delay only, because those flops sit ahead of the
# mux on the raw clock, and the other side carries no clock in the lanes.
# SRAM clock pins are not counted. Every flop of the design takes the rising
# edge, so a falling-edge flop is reported rather than measured.
if {$::env(FLAT_CORE_CLOCK) ne ""} {
  set clock [get_clocks $::env(FLAT_CORE_CLOCK)]
  set clock_name [get_name $clock]
  set rise [expr {[sta::time_sta_ui [lindex [$clock waveform] 0]] * $scale}]
  set port_clock $::env(FLAT_PORT_CLOCK)
  set mux_scope $::env(FLAT_MUX_SCOPE)
  set mode_side $::env(FLAT_MUX_SIDE)
  set counts [dict create core 0 port 0 mux 0 other_side 0]
  set arrivals [dict create]
  set falling [lmap pin [all_registers -fall_clock $clock -clock_pins -edge_triggered] {get_full_name $pin}]

  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
      continue
    }
    set name [get_full_name $pin]
    set reached [lmap item [get_property $pin clocks] {get_name $item}]
    set group top
    foreach lane $lanes {
      if {[string match $lane/* $name]} {
        set group $lane
        break
      }
    }

    if {[string match *${mux_scope}.* $name]} {
      if {![string match *${mux_scope}.${mode_side}\[0-9\]* $name]} {
        dict incr counts other_side
        continue
      }
      set role mux
    } elseif {$reached eq $port_clock} {
      dict incr counts port
      continue
    } else {
      set role core
    }
    if {$name in $falling} {
      figure unclocked_pin "$name (falling edge)"
      continue
    }
    if {$reached ne $clock_name} {
      figure unclocked_pin "$name ([expr {$reached eq "" ? "no clock" : [join $reached ", "]}])"
      continue
    }

    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF" || $late eq "-INF" || abs($late) > 1e20} {
      figure unclocked_pin "$name (no arrival)"
      continue
    }
    set late [expr {$late * $scale - $rise}]
    dict incr counts $role
    dict lappend arrivals $role/$group [list $late $name]
  }

  # FIGURES
  # One line per group: flop count, earliest and latest arrival, and their pins.
  dict for {role count} $counts {
    figure ${role}_flops $count
  }
  dict for {key items} $arrivals {
    set items [lsort -real -index 0 $items]
    lassign [lindex $items 0] low low_pin
    lassign [lindex $items end] high high_pin
    figure arrival "$key [llength $items] [format %.1f $low] [format %.1f $high] $low_pin $high_pin"
  }
  figure section clock
}
# SPARES
# Every listed spare as the timer finds it: its cell, the clocks that reach
# the clock pins of a spare flop, and for each pin the driver of an input or
# the loads of an output, across the hierarchy.
proc pin_neighbours {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }
  set found {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port])} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

if {$::env(FLAT_SPARES) ne ""} {
  set handle [open $::env(FLAT_SPARES)]
  set listed [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $listed {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      figure spare "$name - -"
      continue
    }
    set clocks {}
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        foreach item [get_property $pin clocks] {
          lappend clocks [get_name $item]
        }
      }
      set port [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]
      if {$direction ni {input output tristate bidirect}} {
        continue
      }
      set others [pin_neighbours $pin]
      if {$direction eq "input"} {
        set drivers {}
        foreach other $others {
          set way [get_property $other direction]
          if {[$other is_top_level_port] ? $way eq "input" : $way in {output bidirect}} {
            lappend drivers [get_full_name $other]
          }
        }
        figure spare_pin "$name $port input [expr {[llength $drivers] ? [join $drivers ,] : "-"}]"
      } else {
        set loads [lmap other $others {get_full_name $other}]
        figure spare_pin "$name $port $direction [expr {[llength $loads] ? [join $loads ,] : "-"}]"
      }
    }
    set clocks [lsort -unique $clocks]
    figure spare "$name [get_name [get_lib_cells -of_objects $cell]] [expr {$clocks eq "" ? "-" : [join $clocks ,]}]"
  }
  figure section spares
}
figure section end
close $figures
