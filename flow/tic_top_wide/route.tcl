source $flow_dir/tic_top/route.tcl
