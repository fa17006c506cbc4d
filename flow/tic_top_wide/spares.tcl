source $flow_dir/tic_top/spares.tcl

# The coefficient stores face the lanes across the east channel, which holds
# logic, so only gaps between two lanes or two SRAMs carry wires alone.
set wire_channel_pairs {{tic_lane tic_lane} {fakeram* fakeram*}}
