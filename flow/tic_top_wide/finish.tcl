source $flow_dir/tic_top/finish.tcl

# A 256x256 holds the bits of two 256x128s and draws their 16 mW.
set macro_power [list tic_lane $lane_power fakeram7_256x256 16.0e-3 fakeram7_128x64 2.0e-3]
