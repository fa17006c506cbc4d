# WIRE CHANNELS
# The strip has no hard blocks, so no gap is closed to the spares.
set wire_channel_pairs {}
set wire_channel_width 12

# ANCHORS
set density_bin_um 2.16
set anchor_candidates 16
# An anchor has at least anchor_own_min of its anchor_nearest nearest
# registers in its group's units.
set anchor_nearest 8
set anchor_own_min 6
