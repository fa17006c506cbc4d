source $flow_dir/tic_top/cts.tcl
