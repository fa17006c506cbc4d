source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/checks.tcl
source $settings_dir/cts.tcl

load_stage 3_spares
estimate_parasitics -placement

# CLOCK TREE
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}[tool_options clock_tree_synthesis]
if {[info exists cts_feed_nets]} {
  clock_tree_synthesis -clk_nets [get_nets $cts_feed_nets] -root_buf $cts_feed_root -buf_list $cts_feed_cells \
    {*}[tool_options clock_tree_synthesis]
}
detailed_placement

# Port delays count from the mean clock arrival, which the constraints take
# from the built tree once they are read again.
set ::clock_tree_built 1
read_constraints
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
estimate_parasitics -placement
report_clock_trees 4_cts_tree

# REPAIR
repair_setup
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_trees 4_cts
report_stage 4_cts

save_stage 4_cts
write_def $results/4_cts.def
