source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/checks.tcl
source $settings_dir/finish.tcl

load_stage 5_3_eco

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_stage 6_final
report_clock_trees 6_final

# IR DROP
# Each supply is fed over its pins on the grid's top layer, as the level's
# parent feeds it. The activity is the timer's default, not a workload's.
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
set ir_report [open $reports/6_final.ir.rpt w]
foreach net {VDD VSS} {
  if {$net eq "VDD"} {
    set_pdnsim_net_voltage -net $net -voltage $supply_voltage -corner $ir_scene
  }
  with_output_to_variable text {
    analyze_power_grid -net $net -corner $ir_scene -source_type FULL
  }
  puts $ir_report $text
  puts $text
}
close $ir_report

# CHECKS
check_placement -verbose
set faults [report_faults supplies [check_supplies 1]]
incr faults [report_faults constraints [check_constraints]]

# VIEWS
save_stage 6_final
write_def $results/6_final.def
write_verilog -remove_cells $physical_cells $results/6_final.v
write_abstract_lef -bloat_occupied_layers $results/$design.lef
if {$faults} {
  error "final: $faults faults"
}
