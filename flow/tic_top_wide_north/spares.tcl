source $flow_dir/tic_top_wide/spares.tcl
