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

# CAPTURE BUFFERS
# One column against the east edge from the south end, cap0 at the north,
# pins facing west into the east channel. The corrected samples pass over
# them to the east pins. Their pins are on M4 alone, so only their height
# needs the common grid.
set capture_left [expr {$core_right - $capture_width}]
set index 0
foreach capture [lreverse [macros_of fakeram_256x128]] {
  place_on_grid $capture $capture_left [expr {$core_bottom + $index * ($capture_height + $stack_gap)}] R0 0.001
  incr index
}

# COEFFICIENT STORES
# Both stores stand a channel above the east end of lane 0, so that the
# second faces the top capture SRAM across the east channel. Both face west,
# the first into the band and the second into the gap between them. Their
# pins are on M4 alone, so only their height needs the common grid. Each pin
# edge lies on a boundary of the router's gcells, or the gcell that holds the
# pins, half inside the macro, has fewer tracks than the pins need.
set store_y [expr {$lane_top + $store_channel}]
lassign [macros_of fakeram7_128x64] store_a store_b
set edge_b [expr {round(($lane_left + $lane_width - $store_width) / $router_gcell) * $router_gcell}]
set edge_a [expr {round(($edge_b - $store_gap - $store_width) / $router_gcell) * $router_gcell}]
place_on_grid $store_a $edge_a $store_y R0 0.001
place_on_grid $store_b $edge_b $store_y R0 0.001

# REGIONS
# The register port and the calibration engine are held to the north band
# under the cfg pins while the cells are first spread. The netlist is flat and only registers
# keep their module's name, so a region takes the registers by name and then
# every cell whose loads all lie in the region. The placer closes a region to
# every other cell, so the band leaves a strip along the north edge for the
# cfg port buffers, and stands off the lanes by a channel in which the
# spines' wires turn into the band. The region is released before legalization, so that
# clock and repair buffers may go anywhere.
place_region north_band [region_members $band_units] \
  [list $core_left [expr {$lane_top + $halo_y}] $core_right [expr {$core_top - 4.32}]]
