# WIRE CHANNELS
# The strip has no hard blocks, so no gap is closed to the spares.
set wire_channel_pairs {}
set wire_channel_width 12

# ANCHORS
set density_bin_um 2.16
set anchor_candidates 16
