source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/scan.tcl

read_physical
read_liberty_corners slow
read_verilog $::env(SYNTH_NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $settings_dir/floorplan.tcl

# OUTLINE
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
if {[info exists core_size]} {
  lassign $core_size core_width core_height
} elseif {[info exists core_utilization]} {
  set cell_area [cell_area_after_scan $block]
  set core_area [expr {$cell_area * $core_growth / $core_utilization}]
  set rows [expr {2 * round(sqrt($core_area * $core_aspect) / $row_height / 2)}]
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$core_area / $core_height}]
  puts [format "floorplan: cell area after scan %.1f um2" $cell_area]
}

# The core is a whole number of row pairs high and of ten sites wide.
set rows [expr {2 * int(ceil($core_height / $row_height / 2 - 1e-6))}]
set sites [expr {10 * int(ceil($core_width / $site_width / 10 - 1e-6))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: core %.3f x %.3f um, %d rows" $core_width $core_height $rows]
lassign $core_margin bottom top left right
set core_box [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
set die_box [list 0 0 [expr {$left + $core_width + $right}] [expr {$bottom + $core_height + $top}]]
initialize_floorplan -site $site_name -die_area $die_box -core_area $core_box
source $platform/openRoad/make_tracks.tcl

# JOIN SWAP
# The clock mux's join takes another threshold voltage of the same cell
# before it is held.
foreach {name master_name} $join_swaps {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "join swap: no instance $name or cell $master_name"
  }
  set from [[$inst getMaster] getName]
  if {[string map {_R "" _L "" _SL ""} $from] ne [string map {_R "" _L "" _SL ""} $master_name]} {
    error "join swap: $name is a $from, not another threshold voltage of $master_name"
  }
  $inst swapMaster $master
  puts "join swap: $name $from to $master_name"
}

# HELD CELLS
# The clock muxes keep the cells of the RTL. Upsized by the tree builder, the
# join fell far slower than it rose and narrowed the clock's low phase.
set held 0
foreach inst [$block getInsts] {
  foreach pattern $held_cells {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      incr held
      break
    }
  }
}
puts "held cells: $held"

# SCAN FLOPS
scan_swap $block

# MACROS
if {[info exists macro_script]} {
  source $macro_script
}

# PINS
proc edge_ports {patterns} {
  set block [ord::get_db_block]
  set ports {}
  foreach pattern $patterns {
    if {[regexp {^(.+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports "$bus\[$bit\]"
      }
      continue
    }
    if {[$block findBTerm $pattern] ne "NULL"} {
      lappend ports $pattern
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit] && $bus eq $pattern} {
        lappend bits $bit
      }
    }
    if {![llength $bits]} {
      error "pin plan names $pattern, which is no port"
    }
    foreach bit [lsort -integer $bits] {
      lappend ports "$pattern\[$bit\]"
    }
  }
  return $ports
}

# Ports are spread evenly over the tracks of a stretch of the edge, in the
# order given from the south or west end. The stretch is a share of the core's
# extent along that edge.
proc place_edge {edge layer_name span patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set ports [edge_ports $patterns]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set core [$block getCoreArea]
  lassign $span from to
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
    set low [expr {round([$core yMin] + $from * [$core dy])}]
    set high [expr {round([$core yMin] + $to * [$core dy])}]
  } else {
    set tracks [$grid getGridX]
    set low [expr {round([$core xMin] + $from * [$core dx])}]
    set high [expr {round([$core xMin] + $to * [$core dx])}]
  }
  set free {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend free $track
    }
  }
  set count [llength $ports]
  if {$count > [llength $free] / 2} {
    error "$count pins do not fit on the $edge edge between [expr {$low / $dbu}] and [expr {$high / $dbu}] um"
  }
  set step [expr {double([llength $free]) / $count}]
  set index 0
  foreach port $ports {
    set track [lindex $free [expr {int(($index + 0.5) * $step)}]]
    set position [expr {double($track) / $dbu}]
    switch $edge {
      west { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
  return $count
}

set placed 0
foreach {edge layer_name span patterns} $pin_plan {
  incr placed [place_edge $edge $layer_name $span $patterns]
}
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "pin plan places $placed of $ports ports"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo end]

# POWER GRID
source $settings_dir/pdn.tcl
pdngen

save_stage 1_floorplan
write_def $results/1_floorplan.def
puts [design_figures]
