source $::env(FLOW_DIR)/scripts/common.tcl
source $settings_dir/route.tcl
source $settings_dir/finish.tcl

# A floorplan candidate at global route, at the layout's grade and the slow
# corner: die, worst setup by mode, the capture write into the SRAMs and the
# readback into the register file, latency at the lanes' clock pins, and the
# IR drop with the SRAMs at their allowance.
load_stage 5_1_grt slow
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer_name adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer_name $adjustment
}
global_route -allow_congestion -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
set out [open $reports/candidate.rpt w]
puts $out [design_figures]

# SETUP
set srams [get_cells -hierarchical u_cap.u_cap*.u_ram]
set write_pins [get_pins -of_objects $srams -filter "direction == input"]
set read_pins [get_pins -of_objects $srams -filter "direction == output"]
foreach mode $modes {
  set_mode $mode
  set scene ${mode}_slow
  puts $out [format "%-7s worst setup %8.1f ps" $mode [worst_slack -max -scene $scene]]
  if {$mode eq "shift"} {
    continue
  }
  with_output_to_variable worst { report_checks -path_delay max -group_path_count 4 -scenes $scene -format end }
  puts $out "$mode worst endpoints:\n$worst"
  with_output_to_variable write { report_checks -path_delay max -to $write_pins -scenes $scene -format end }
  with_output_to_variable readback {
    report_checks -path_delay max -through $read_pins -to [get_pins u_regs.*/D] -scenes $scene -format end
  }
  puts $out "$mode capture write:\n$write\n$mode readback into u_regs:\n$readback"
}
set_mode [lindex $modes 0]

# CLOCKS
# Rising-edge arrivals at the lanes' clock pins and at the top's own
# registers. The lanes' own trees are the same in both candidates.
set_mode [lindex $modes 0]
set top_sinks [get_pins -quiet -filter "is_register_clock" -of_objects [get_cells -filter "!is_macro"]]
foreach clock {clk_a clk_b} {
  set lane_arrivals [lmap pin [get_pins u_lane*/$clock] { get_property $pin arrival_max_rise }]
  set top_arrivals {}
  foreach pin $top_sinks {
    if {[lsearch -exact [lmap clk [get_property $pin clocks] { get_name $clk }] $clock] >= 0} {
      lappend top_arrivals [get_property $pin arrival_max_rise]
    }
  }
  puts $out [format "%s rising at the lane pins: %.1f to %.1f ps, at the top's registers: %.1f to %.1f ps" \
    $clock [tcl::mathfunc::min {*}$lane_arrivals] [tcl::mathfunc::max {*}$lane_arrivals] \
    [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals]]
}

# IR DROP
foreach {layer_name resistance} $added_layer_resistance {
  set_layer_rc -layer $layer_name -resistance $resistance
}
set ir_scene [lindex $modes 0]_slow
foreach {cell power} $macro_power {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      set_pdnsim_inst_power -inst [$inst getName] -power $power -corner $ir_scene
    }
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage -corner $ir_scene
foreach net {VDD VSS} {
  with_output_to_variable text {
    analyze_power_grid -net $net -corner $ir_scene -source_type FULL
  }
  puts $out "$net:\n$text"
}
close $out
puts [exec cat $reports/candidate.rpt]
