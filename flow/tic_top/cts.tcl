# CLOCK TREE
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 20
set cts_max_skew 50
# FEED
# The feeds from the core clock ports to the nine clock muxes are built again
# from inverters, behind the core tree, so that rise and fall alternate at
# every stage. Buffers all fall slower than they rise at SS, and eight levels
# of them took 11 to 13 ps from the low phase at the lanes' muxes.
set cts_feed_nets {clk_a clk_b}
set cts_feed_root INVx13_ASAP7_75t_L
set cts_feed_cells {INVx4_ASAP7_75t_L INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L}

# REPAIR
set setup_margin 30
set hold_margin 10
# Setup repair changes only cells of failing paths, so that the resizing of
# paths that meet creates no hold misses.
set setup_repair_failing_only 1
# Hold repair may use the delay cells, one of which does the work of several
# buffers on the short paths into the input spine and the SRAMs.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
