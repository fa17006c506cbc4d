set figures [open $::env(SCAN_EN_FIGURES) w]

proc figure {name value} {
  global figures
  puts $figures "FIGURE $name $value"
  flush $figures
}

# LIBRARIES
# The kit's clock gates make the rising arc from CLK to GCLK depend on ENA,
# and the timer then drops that edge where ENA is held at 1, which test_mode
# does to the scan_clk gates in shift. Copies of the sequential libraries
# without that condition are read, as the flow does for the hand-off SDC, so
# that the SRAMs behind those gates see the rising edge of scan_clk.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
set copies $::env(SCAN_EN_LIBERTY_COPIES)
file mkdir $copies
foreach lef $::env(SCAN_EN_LEFS) {
  read_lef $lef
}
foreach file $::env(SCAN_EN_LIBERTY) {
  if {[string match *_SEQ_* [file tail $file]]} {
    set in [open $file]
    set text [read $in]
    close $in
    if {[string first $gate_condition $text] < 0} {
      error "$file: no clock gate arc with the condition $gate_condition"
    }
    set file $copies/[file tail $file]
    set out [open $file w]
    puts -nonewline $out [string map [list $gate_condition {}] $text]
    close $out
  }
  read_liberty $file
}
read_def $::env(SCAN_EN_DEF)
figure section read

# PARASITICS
read_spef $::env(SCAN_EN_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![regexp {^Found \d+ } $line]} {
    dict set unannotated $line 1
  }
}
figure section parasitics

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
set ::env(SIGNOFF_CORNER) $::env(SCAN_EN_CORNER)
read_sdc $::env(SCAN_EN_SDC)
set_propagated_clock [all_clocks]
foreach name {clk_a clk_b} {
  set clock [get_clocks -quiet $name]
  figure period "$name [expr {$clock eq "" ? "none" : [format %.3f [expr {[get_property $clock period] * [sta::time_ui_sta 1.0] / 1e-12}]]}]"
}
figure section constraints

# SHIFT SINKS
# Every scan enable pin, counted from the netlist rather than from the
# constraint's own query: held at 1 by case analysis on the pin itself, at 1
# from a constant further up, or neither. Other pins held at 1 are listed.
set port [get_ports $::env(SCAN_EN_PORT)]
set lane_pin $::env(SCAN_EN_LANE_PIN)
set counts [dict create se 0 se_held 0 se_one 0 lane 0 lane_held 0 lane_one 0 other_held 0]
foreach pin [get_pins -hierarchical *] {
  set name [get_full_name $pin]
  set case [sta::pin_case_logic_value $pin]
  set logic [sta::pin_sim_logic_value $pin]
  if {[string match */SE $name]} {
    set kind se
  } elseif {[string match $lane_pin $name]} {
    set kind lane
  } else {
    if {$case eq "1"} {
      dict incr counts other_held
      figure other_held $name
    }
    continue
  }
  dict incr counts $kind
  if {$case eq "1"} {
    dict incr counts ${kind}_held
  } elseif {$logic eq "1"} {
    dict incr counts ${kind}_one
  } else {
    figure ${kind}_free "$name $case $logic"
  }
}
dict for {name count} $counts {
  figure count "$name $count"
}
figure section sinks

# ENABLE PATHS
set report $::env(SCAN_EN_PATHS)
file delete $report
proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# Cells from the port to the endpoint, the endpoint's own instance left out
proc path_cells {path endpoint} {
  set pins [$path pins]
  if {[lindex $pins 0] eq $endpoint} {
    set pins [lreverse $pins]
  }
  set cells {}
  foreach pin $pins {
    if {[$pin is_top_level_port] || [$pin instance] eq [$endpoint instance]} {
      continue
    }
    set instance [$pin instance]
    set item "[get_full_name $instance]:[get_property $instance ref_name]"
    if {[lindex $cells end] ne $item} {
      lappend cells $item
    }
  }
  return $cells
}

proc path_unannotated {path} {
  global unannotated
  set found {}
  foreach pin [$path pins] {
    set name [get_full_name $pin]
    if {[dict exists $unannotated $name]} {
      lappend found $name
    }
  }
  return $found
}

foreach endpoint $::env(SCAN_EN_ENDPOINTS) {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    figure missing_endpoint $endpoint
    continue
  }
  figure endpoint "$endpoint [sta::pin_case_logic_value $pin] [sta::pin_sim_logic_value $pin]"
  foreach delay {max min} {
    set ends [find_timing_paths -from $port -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set end [lindex $ends 0]
    if {$end eq "" || [$end is_unconstrained]} {
      set loose [find_timing_paths -from $port -to $pin -path_delay $delay -unconstrained \
        -group_path_count 1 -endpoint_path_count 1]
      figure no_path "$delay $endpoint [expr {[llength $loose] ? "unconstrained" : "none"}]"
      continue
    }
    set path [$end path]
    set clock [$end target_clk]
    set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    figure path "$delay $endpoint [ps [$end slack]] [ps [$end data_arrival_time]] [ps [$end data_required_time]] $clock [join [path_cells $path $pin] ,]"
    foreach name [path_unannotated $path] {
      figure unannotated "$delay $endpoint $name"
    }
    report_checks -from $port -to $pin -path_delay $delay -format full_clock_expanded \
      -fields {slew cap input_pin fanout} -digits 2 >> $report
  }
}
figure section paths

# OTHER ENDPOINTS
# Any other end of a path from the port that the timer still checks, and
# any end that it reaches without a check.
set listed $::env(SCAN_EN_ENDPOINTS)
foreach delay {max min} {
  foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [[$end path] pin]]
    if {$name ni $listed && ![$end is_unconstrained]} {
      figure other_endpoint "$delay $name [ps [$end slack]]"
    }
  }
}
foreach end [find_timing_paths -from $port -path_delay max -unconstrained -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[$end is_unconstrained]} {
    figure unconstrained_end [get_full_name [[$end path] pin]]
  }
}
figure section end
close $figures
