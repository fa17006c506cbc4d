source $flow_dir/tic_top/views.tcl
