source $flow_dir/tic_top/pdn.tcl
