source $flow_dir/tic_top/place.tcl
