# INPUTS
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set lanes $::env(FLAT_LANES)
set figures [open $::env(FLAT_FIGURES) w]

proc figure {name value} {
  global figures
  puts $figures "FIGURE $name $value"
  flush $figures
}

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# CONSTRAINTS
# The mode's constraints are read as at sign-off, after the clock tree.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
source $::env(FLAT_SDC)

# SLACK
set scale [expr {[sta::time_ui_sta 1.0] / 1e-12}]
proc ps {value} {
  global scale
  if {$value eq "INF" || abs($value) > 1e20} {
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
    figure ${end}_worst_path "from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
}

# CLOCK ARRIVALS
# Every flop on the mode's core clock counts, but those of the clock muxes,
# which run on the raw input clocks. Macros are no flops.
if {[info exists ::env(FLAT_CORE_CLOCK)] && $::env(FLAT_CORE_CLOCK) ne ""} {
  set clock $::env(FLAT_CORE_CLOCK)
  set latest -1e30
  set latest_pin ""
  set group_min [dict create]
  set group_max [dict create]
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[string match *u_clk_mux* $name]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![string match *DFF* [get_property $cell ref_name]] && ![string match SDF* [get_property $cell ref_name]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || abs($late) > 1e20} {
      figure unclocked_pin $name
      continue
    }
    set late [expr {$late * $scale}]
    set group top
    foreach lane $lanes {
      if {[string match $lane/* $name]} {
        set group $lane
        break
      }
    }
    if {![dict exists $group_min $group] || $late < [dict get $group_min $group]} {
      dict set group_min $group $late
      dict set group_min_pin $group $name
    }
    if {![dict exists $group_max $group] || $late > [dict get $group_max $group]} {
      dict set group_max $group $late
      dict set group_max_pin $group $name
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin $name
    }
    incr count
  }
  figure clock_flops $count
  figure insertion_ps [format %.1f $latest]
  figure insertion_pin $latest_pin
  foreach group [dict keys $group_min] {
    set min [dict get $group_min $group]
    set max [dict get $group_max $group]
    figure arrival_${group}_ps "[format %.1f $min] [format %.1f $max]"
    figure arrival_${group}_pins "[dict get $group_min_pin $group] [dict get $group_max_pin $group]"
  }
}
close $figures
