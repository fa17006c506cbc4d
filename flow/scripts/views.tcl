source $::env(FLOW_DIR)/scripts/common.tcl
source $settings_dir/views.tcl

# One corner a session, so that no corner's delays reach another's view.
set corner $::env(CORNER)
read_liberty_corners $corner
read_db $results/6_final.odb

# CONSTRAINTS
# Every clock of the level is defined and propagated with no case analysis, so
# the view carries arcs of each. No driving cell is set, or its delay would
# be counted into every arc.
set file $results/views_$corner.sdc
set out [open $file w]
foreach {clock period} $view_clocks {
  puts $out "create_clock -name $clock -period $period \[get_ports $clock\]"
}
puts $out "set_propagated_clock \[all_clocks\]"
puts $out "set_timing_derate -early [expr {1 - $view_derate}]"
puts $out "set_timing_derate -late [expr {1 + $view_derate}]"
if {[info exists view_cell_derates]} {
  foreach {cells derate} $view_cell_derates {
    puts $out "set_timing_derate -early [expr {1 - $derate}] -cell_delay \[get_lib_cells {$cells}\]"
    puts $out "set_timing_derate -late [expr {1 + $derate}] -cell_delay \[get_lib_cells {$cells}\]"
  }
}
puts $out "set_load $view_output_load \[all_outputs\]"
close $out
read_sdc -mode views $file
define_scene views_$corner -mode views -liberty [liberty_files $corner]
source $platform/setRC.tcl

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/views_$corner.spef
read_spef $results/views_$corner.spef

# VIEW
write_timing_model -scene views_$corner -library_name ${design}_$corner -cell_name $design \
  $results/${design}_$corner.lib
