set sram_cells {fakeram7_256x256 fakeram7_128x64}
source $flow_dir/tic_top/design.tcl
