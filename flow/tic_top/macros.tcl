# Macros are found by their cells and placed on a grid that both the rows and
# the M4 tracks of their pins share.
proc macros_of {cell} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc place_on_grid {inst x y orientation} {
  global macro_grid
  set x [expr {round($x / $macro_grid) * $macro_grid}]
  set y [expr {round($y / $macro_grid) * $macro_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "macro: %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# LANES
# u_lane0 is at the north end of the column.
set lane_left [expr {$core_left + $west_spine}]
set lane_top [expr {$core_bottom + $south_band + $column_height}]
set index 0
foreach lane [macros_of tic_lane] {
  set y [expr {$lane_top - $lane_height - $index * ($lane_height + $channel)}]
  place_on_grid $lane $lane_left $y R0
  incr index
}

# CAPTURE BUFFERS
# Two stacks of two against the east edge, their pins facing west, north and
# south of the output pins at the middle of the column.
set middle_y [expr {$core_bottom + $output_middle}]
set capture_left [expr {floor(($core_right - $capture_width) / $macro_grid) * $macro_grid}]
lassign [macros_of fakeram_256x128] cap0 cap1 cap2 cap3
place_on_grid $cap1 $capture_left [expr {$middle_y + $capture_gap / 2}] R0
place_on_grid $cap0 $capture_left [expr {$middle_y + $capture_gap / 2 + $capture_height + $stack_gap}] R0
place_on_grid $cap2 $capture_left [expr {$middle_y - $capture_gap / 2 - $capture_height}] R0
place_on_grid $cap3 $capture_left [expr {$middle_y - $capture_gap / 2 - 2 * $capture_height - $stack_gap}] R0

# COEFFICIENT STORES
# Both stores stand in the north band over the middle of the lanes, pins
# facing each other across the calibration logic between them.
lassign [master_size fakeram7_128x64] store_width store_height
set store_y [expr {$core_top - $store_height - $macro_grid}]
set centre [expr {$lane_left + $lane_width / 2}]
lassign [macros_of fakeram7_128x64] store_a store_b
place_on_grid $store_a [expr {$centre - 12.96 - $store_width}] $store_y MY
place_on_grid $store_b [expr {$centre + 12.96}] $store_y R0
