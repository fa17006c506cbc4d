source $flow_dir/tic_top/eco.tcl
