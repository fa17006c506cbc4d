set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# LANES
# u_lane0 is at the north end of the column.
set lane_left [expr {$core_left + $west_spine}]
set lane_top [expr {$core_bottom + $south_band + $column_height}]
set lane_bottom [expr {round(($lane_top - $lane_height) / $macro_grid) * $macro_grid}]
set lane_top [expr {$lane_bottom + $lane_height}]
set index 0
foreach lane [macros_of tic_lane] {
  place_on_grid $lane $lane_left [expr {$lane_bottom - $index * $lane_pitch}] R0
  incr index
}

# EAST COLUMN
# The wide capture SRAMs stand from the south end, cap0 above cap1, and the
# coefficient stores stack on cap0, all at the east channel's far side with
# their pins facing west into it. The core is rounded up to whole sites, so
# the column is set from the lanes and not from the east edge, which keeps
# the channel at its width. Only the heights need the common grid, since the
# pins are on M4 alone.
set column_left [expr {$lane_left + $lane_width + $east_channel}]
set index 0
foreach capture [lreverse [macros_of fakeram7_256x256]] {
  place_on_grid $capture $column_left [expr {$core_bottom + $index * ($capture_height + $stack_gap)}] R0 0.001
  incr index
}
set stores_bottom [expr {$core_bottom + 2 * ($capture_height + $stack_gap)}]
lassign [macros_of fakeram7_128x64] store_a store_b
place_on_grid $store_b $column_left $stores_bottom R0 0.001
place_on_grid $store_a $column_left [expr {$stores_bottom + $store_height + $stack_gap}] R0 0.001
set stores_top [expr {$stores_bottom + 2 * $store_height + $stack_gap}]

# REGIONS
# The register port and the calibration engine are held above the stores,
# over the east channel and the column, while the cells are first spread.
# A strip along the north edge stays free for the cfg port buffers.
place_region east_column [region_members $column_units] \
  [list [expr {$lane_left + $lane_width + $halo_x}] [expr {$stores_top + $halo_y}] $core_right [expr {$core_top - 4.32}]]
