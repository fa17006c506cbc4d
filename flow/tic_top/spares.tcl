# WIRE CHANNELS
# Gaps of up to this width between two lanes, between two SRAMs, or between
# lane 0 and a coefficient store above it carry only wires, so no spare cell
# may stand in them. The gap between the lanes and the capture SRAMs is the
# east channel, which holds logic.
set wire_channel_pairs {{tic_lane tic_lane} {fakeram* fakeram*} {tic_lane fakeram7_128x64}}
set wire_channel_width 12

# ANCHORS
set density_bin_um 2.16
set anchor_candidates 16
# An anchor has at least anchor_own_min of its anchor_nearest nearest
# registers in its group's units.
set anchor_nearest 8
set anchor_own_min 6
