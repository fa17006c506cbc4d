source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/checks.tcl
source $settings_dir/finish.tcl

load_stage 5_2_route

# PARASITICS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 6_final
report_clock_trees 6_final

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
