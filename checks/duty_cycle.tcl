# INPUTS
set env_prefix DUTY
source [file join [file dirname [info script]] flat_read.tcl]
set mux_scope $::env(DUTY_MUX_SCOPE)

# Every pin in the annotation listing is kept, drivers and the unreached
# loads of partly annotated nets alike, and checked later against the
# clock paths.
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![regexp {^Found \d+ } $line]} {
    dict set unannotated $line 1
  }
}
figure section parasitics

# CONSTRAINTS
read_sdc $::env(DUTY_SDC)
figure time_unit_ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]
foreach clock {clk_a clk_b} {
  set object [get_clocks -quiet $clock]
  if {$object eq ""} {
    figure missing_clock $clock
    continue
  }
  figure clock "$clock [get_property $object period] [sta::time_sta_ui [lindex [$object waveform] 1]]"
}
with_output_to_variable disabled {report_disabled_edges}
figure section constraints

# BOUNDARY PINS
# The timer keeps no arrival on a hierarchical pin, so a lane's clock pin is
# timed at the first cell input inside the lane on the way to the gate,
# taken from the gate's latest clock path.
proc leaf_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

proc path_pins {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  if {$path eq "NULL"} {
    return {}
  }
  set names [lmap item [$path pins] {get_full_name $item}]
  if {[get_full_name $pin] eq [lindex $names 0]} {
    set names [lreverse $names]
  }
  return $names
}

proc report_point {clock mux point pin} {
  set name [get_full_name $pin]
  figure point "$clock $mux $point $name"
  with_output_to_variable report [list report_arrival -digits 2 $name]
  foreach line [split $report "\n"] {
    if {[string trim $line] ne ""} {
      figure arrival "$clock $mux $point $line"
    }
  }
}

foreach mux [concat top $lanes] {
  set prefix [expr {$mux eq "top" ? "" : "$mux/"}]
  foreach clock {clk_a clk_b} side {a b} {
    set gate ${prefix}${mux_scope}.u_gate_$side
    set join ${prefix}${mux_scope}.u_join
    set names [list port $clock gate_clk $gate/CLK gclk $gate/GCLK join $join/Y]
    if {$mux ne "top"} {
      lappend names lane_pin $mux/$clock
    }
    set pins [dict create]
    foreach {point name} $names {
      set pin [leaf_pin $name]
      if {$pin eq ""} {
        figure missing_pin "$clock $mux $point $name"
      } else {
        dict set pins $point $pin
      }
    }
    if {[dict size $pins] != [llength $names] / 2} {
      continue
    }

    # Enable and arcs of the gate
    set levels {}
    foreach name {ENA SE} {
      set pin [get_pins -quiet $gate/$name]
      lappend levels [expr {$pin eq "" ? "none" : [sta::pin_sim_logic_value $pin]}]
    }
    figure enable "$clock $mux $gate $levels"
    set join_input [get_pins -quiet -of_objects [get_nets -of_objects [dict get $pins gclk]] -filter "direction==input"]
    set join_input [lsearch -inline -all [lmap item $join_input {get_full_name $item}] $join/*]
    foreach line [split $disabled "\n"] {
      if {![regexp {^(\S+)\s+(\S+)\s+(\S+)} $line -> instance from to]} {
        continue
      }
      if {($instance eq $gate && $from eq "CLK" && $to eq "GCLK")
          || ($instance eq $join && "$join/$from" in $join_input && $to eq "Y")} {
        figure disabled_arc "$clock $mux [string trim $line]"
      }
    }

    # Arrivals from the output back, so that the search reaches every point
    report_point $clock $mux join [dict get $pins join]
    report_point $clock $mux gclk [dict get $pins gclk]
    report_point $clock $mux gate_clk [dict get $pins gate_clk]
    set route {}
    foreach edge {rise fall} {
      set trail [path_pins [dict get $pins gate_clk] $edge]
      if {[lindex $trail 0] ne $clock} {
        figure missing_path "$clock $mux $edge [get_full_name [dict get $pins gate_clk]] from [lindex $trail 0]"
        continue
      }
      if {$route ne "" && $trail ne $route} {
        figure split_path "$clock $mux [get_full_name [dict get $pins gate_clk]]"
      }
      set route $trail
    }
    if {$route eq ""} {
      continue
    }
    foreach name [concat $route [get_full_name [dict get $pins gclk]] [get_full_name [dict get $pins join]]] {
      if {[dict exists $unannotated $name]} {
        figure unannotated "$clock $mux $name"
      }
    }
    if {$mux ne "top"} {
      set inside [lsearch -inline -glob $route $mux/*]
      if {$inside eq "" || [get_full_name [get_nets -of_objects [get_pins $inside]]] ne "$mux/$clock"} {
        figure missing_path "$clock $mux lane_pin [get_full_name [dict get $pins gate_clk]] from [lindex $route 0]"
        continue
      }
      report_point $clock $mux lane_pin [get_pins $inside]
    }
    report_point $clock $mux port [dict get $pins port]
  }
}
figure section arrivals

# CLOCK PATHS
# Both edges from each port to each gate's output, for reading only.
set paths $::env(DUTY_PATHS)
file delete $paths
foreach mux [concat top $lanes] {
  set prefix [expr {$mux eq "top" ? "" : "$mux/"}]
  foreach side {a b} {
    set pin [get_pins -quiet ${prefix}${mux_scope}.u_gate_$side/GCLK]
    if {$pin ne ""} {
      foreach edge {rise fall} {
        report_path -max -format full_clock_expanded -fields {slew cap input_pin} -digits 2 $pin $edge >> $paths
      }
    }
  }
}
figure section end
close $figures
