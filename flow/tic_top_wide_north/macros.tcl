set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# LANES
set lane_left [expr {$core_left + $west_spine}]
set lane_top [expr {$core_bottom + $south_band + $column_height}]
set lane_bottom [expr {round(($lane_top - $lane_height) / $macro_grid) * $macro_grid}]
set lane_top [expr {$lane_bottom + $lane_height}]
set index 0
foreach lane [macros_of tic_lane] {
  place_on_grid $lane $lane_left [expr {$lane_bottom - $index * $lane_pitch}] R0
  incr index
}

# NORTH BAND
# cap0 and cap1 stand side by side a channel above lane 0, pins facing west,
# and the stores stack east of cap1.
set band_bottom [expr {$lane_top + $store_channel}]
set capture_x [expr {$core_left + $capture_west}]
foreach capture [macros_of fakeram7_256x256] {
  place_on_grid $capture $capture_x $band_bottom R0 0.001
  set capture_x [expr {$capture_x + $capture_width + $capture_gap}]
}
set store_x [expr {$capture_x - $capture_gap + $store_channel}]
lassign [macros_of fakeram7_128x64] store_a store_b
place_on_grid $store_b $store_x $band_bottom R0 0.001
place_on_grid $store_a $store_x [expr {$band_bottom + $store_height + $stack_gap}] R0 0.001

# REGIONS
place_region north_band [region_members $band_units] \
  [list $core_left [expr {$lane_top + $halo_y}] $core_right [expr {$core_top - 2.16}]]
