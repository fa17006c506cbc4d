# Procedures that both products' top floorplans use.

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# The netlist is flat and only registers keep their module's name, so a unit
# is taken as its registers and then every cell whose loads all lie in it.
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

# A region holds its members while the cells are first spread, and is
# released before legalization.
proc place_region {name members box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "region: %s holds %d cells in %.2f %.2f %.2f %.2f" $name [llength $members] {*}$box]
}
