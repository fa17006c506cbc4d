source $flow_dir/tic_top_wide/place.tcl
