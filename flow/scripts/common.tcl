# PATHS
set design $::env(DESIGN)
set results $::env(RESULTS)
set flow_dir $::env(FLOW_DIR)
# A layout's settings folder is named by its layout, which may differ from
# its module.
set settings_dir $flow_dir/[expr {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne "" ? $::env(SETTINGS) : $design}]
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $results/reports
file mkdir $reports

set_thread_count $::env(PNR_THREADS)
set stage_start [clock seconds]
source $settings_dir/design.tcl

# TOOL OPTIONS
# Options that only the flow's own place and route tool knows come from its
# hooks. Plain OpenROAD runs the same commands without them.
proc tool_options {command} {
  return {}
}
# Whether the global route's demand fits the tracks. Plain OpenROAD has only
# the congestion markers, which count gcells over the derated capacity.
proc demand_fits_tracks {report} {
  expr {[route_overflow] == 0}
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# LIBRARIES
proc cell_lefs {} {
  global platform vt_flavors
  set files [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_flavors {
    lappend files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

proc liberty_files {corner} {
  global platform vt_flavors macro_libs
  set letter [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt $vt_flavors {
    set dir $platform/lib/NLDM
    lappend files $dir/asap7sc7p5t_AO_${vt}VT_${letter}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}VT_${letter}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${vt}VT_${letter}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${vt}VT_${letter}_nldm_220123.lib
    lappend files $dir/asap7sc7p5t_SIMPLE_${vt}VT_${letter}_nldm_211120.lib.gz
  }
  if {[dict exists $macro_libs $corner]} {
    lappend files {*}[dict get $macro_libs $corner]
  }
  return $files
}

proc read_physical {} {
  global macro_lefs
  foreach file [concat [cell_lefs] $macro_lefs] {
    read_lef $file
  }
}

# Every corner's Liberty is read once, and scenes then pair them with the modes.
proc read_liberty_corners {corners} {
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty $file
    }
  }
}

# CONSTRAINTS
# Object queries are wrapped while the SDC is read, so that a name that
# matches nothing stops the run instead of leaving a warning in the log.
set unmatched_names {}
proc watch_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command _unwatched_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [uplevel 1 [list _unwatched_COMMAND {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_names "COMMAND $args"
      }
      return $found
    }]
  }
}

proc unwatch_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename _unwatched_$command $command
  }
}

proc read_constraints {} {
  global modes sdc_dir
  watch_queries
  foreach mode $modes {
    read_sdc -mode $mode $sdc_dir/$mode.sdc
  }
  unwatch_queries
  set_mode [lindex $modes 0]
  if {[llength $::unmatched_names]} {
    foreach query $::unmatched_names {
      puts "ERROR: constraint matches nothing: $query"
    }
    error "[llength $::unmatched_names] constraint names match nothing"
  }
}

proc read_modes {corners} {
  global modes
  read_constraints
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [liberty_files $corner]
    }
  }
  set_mode [lindex $modes 0]
  if {$::clock_tree_built} {
    foreach mode $modes {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    set_mode [lindex $modes 0]
  }
}

proc set_wire_values {} {
  global platform clock_wire_layer
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
}

proc set_cell_limits {} {
  global dont_use_cells slvt_cells
  set_dont_use $dont_use_cells
  set_dont_use $slvt_cells
}

# SETUP REPAIR
# Time is taken first from threshold-voltage swaps to LVT, which keep every
# footprint, then from the usual sizing and buffering. SLVT, which leaks
# several times more than LVT, is freed only for a last pass of swaps when
# setup still misses.
set slvt_cells *_ASAP7_75t_SL
proc repair_setup {} {
  global setup_margin slvt_cells
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
  repair_timing -setup -setup_margin $setup_margin {*}[tool_options {repair_timing -setup}]
  if {[worst_slack -max] < 0} {
    set freed [get_lib_cells $slvt_cells]
    unset_dont_use $freed
    repair_timing -setup -setup_margin 0 -sequence vt_swap
    set_dont_use $freed
  }
}

# HOLD REPAIR
# Delay cells that the settings free for hold repair alone, since they are
# too weak to drive anything but a short net to the next register.
proc repair_hold {} {
  global hold_margin hold_cells
  set freed {}
  if {[info exists hold_cells] && $hold_cells ne ""} {
    set freed [get_lib_cells $hold_cells]
    unset_dont_use $freed
  }
  repair_timing -hold -hold_margin $hold_margin
  if {[llength $freed]} {
    set_dont_use $freed
  }
}

# CHECKPOINTS
proc load_stage {stage {corners {slow fast}}} {
  global results
  set ::clock_tree_built [expr {$stage ni {1_floorplan 2_gpl 3_place 3_spares}}]
  read_liberty_corners $corners
  read_db $results/$stage.odb
  read_modes $corners
  set_wire_values
  set_cell_limits
  foreach {masters sites} $::placement_padding {
    set_placement_padding -masters $masters -left $sites -right $sites
  }
}

proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  puts "time $stage: [expr {[clock seconds] - $::stage_start}] s"
}

# REPORTS
proc report_stage {stage} {
  global reports modes
  set file $reports/$stage.rpt
  set out [open $file w]
  puts $out "stage $stage"
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    puts $out [format "scene %-14s setup %9.1f tns %11.1f hold %9.1f tns %11.1f" $scene \
      [worst_slack -max -scene $scene] [sta::total_negative_slack -scene $scene -max] \
      [worst_slack -min -scene $scene] [sta::total_negative_slack -scene $scene -min]]
  }
  puts $out "electrical violations [electrical_violations]"
  puts $out [design_figures]
  close $out
  puts [exec cat $file]
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
    [sta::max_fanout_violation_count]}
}

# Insertion delay and skew at the registers of each clock, by scene.
proc report_clock_trees {stage} {
  global reports
  set out [open $reports/$stage.clock.rpt w]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    with_output_to_variable latency { report_clock_latency -scenes $scene }
    with_output_to_variable skew { report_clock_skew -scenes $scene }
    puts $out "scene $scene\n$latency\n$skew"
  }
  close $out
}

proc design_figures {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set slvt 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {[$master getType] ne "CORE"} {
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set lines {}
  lappend lines [format "die %.3f x %.3f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
  lappend lines [format "core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / $dbu}] \
    [expr {[$core dy] / $dbu}] $core_area]
  lappend lines [format "logic cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / max($cells, 1)}]]
  lappend lines [format "cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" $cell_area \
    $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  return [join $lines "\n"]
}
