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

proc place_on_grid {inst x y orientation {x_grid ""}} {
  global macro_grid
  if {$x_grid eq ""} {
    set x_grid $macro_grid
  }
  set x [expr {round($x / $x_grid) * $x_grid}]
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
set lane_bottom [expr {round(($lane_top - $lane_height) / $macro_grid) * $macro_grid}]
set lane_top [expr {$lane_bottom + $lane_height}]
set index 0
foreach lane [macros_of tic_lane] {
  place_on_grid $lane $lane_left [expr {$lane_bottom - $index * $lane_pitch}] R0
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
# facing each other across the calibration logic between them. Their pins
# are on M4 alone, so only their height needs the common grid. Each pin edge
# lies on a boundary of the router's gcells, or the gcell that holds the
# pins, half inside the macro, has fewer tracks than the pins need.
lassign [master_size fakeram7_128x64] store_width store_height
set store_y [expr {$core_top - $store_height - $macro_grid}]
set centre [expr {$lane_left + $lane_width / 2}]
lassign [macros_of fakeram7_128x64] store_a store_b
set edge_a [expr {round(($centre - $store_gap / 2) / $router_gcell) * $router_gcell}]
place_on_grid $store_a [expr {$edge_a - $store_width}] $store_y MY 0.001
place_on_grid $store_b [expr {round(($centre + $store_gap / 2) / $router_gcell) * $router_gcell}] $store_y R0 0.001

# REGIONS
# The register port and the calibration engine are held to the north band
# under the cfg pins while the cells are first spread. The netlist is flat and only registers
# keep their module's name, so a region takes the registers by name and then
# every cell whose loads all lie in the region. The placer closes a region to
# every other cell, so the band leaves a strip along the north edge for the
# cfg port buffers, and stands off the lanes by a channel in which the
# spines' wires turn into the band. The region is released before legalization, so that
# clock and repair buffers may go anywhere.
proc region_members {prefixes} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match "$prefix.*" [$inst getName]]} {
        dict set members [$inst getName] $inst
        break
      }
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $members $name] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set loads 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
          set inside 0
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          incr loads
          if {![dict exists $members [[$load getInst] getName]]} {
            set inside 0
          }
        }
      }
      if {$loads && $inside} {
        dict set members $name $inst
        set grown 1
      }
    }
  }
  dict values $members
}

proc place_region {name prefixes box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set members [region_members $prefixes]
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "region: %s holds %d cells in %.2f %.2f %.2f %.2f" $name [llength $members] {*}$box]
}

lassign $macro_halo halo_x halo_y
place_region north_band {u_cal u_regs} \
  [list $core_left [expr {$lane_top + $north_channel}] [expr {$capture_left - $halo_x}] [expr {$core_top - 4.32}]]
