source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/checks.tcl
source $settings_dir/spares.tcl

load_stage 3_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures_before [design_figures]

# SPARE PLAN
set recipe {}
set groups {}
set group_boxes {}
set plan_file $settings_dir/spares.txt
set plan [open $plan_file]
set number 0
foreach line [split [read $plan] "\n"] {
  incr number
  set fields [regsub {#.*$} $line ""]
  if {[string trim $fields] eq ""} {
    continue
  }
  set kind [lindex $fields 0]
  if {$kind eq "cell" && [llength $fields] == 3} {
    lassign $fields - role master_name
    if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
      error "$plan_file:$number: no master $master_name in the libraries"
    }
    if {![string match *_R $master_name]} {
      error "$plan_file:$number: $master_name is not an RVT cell"
    }
    if {[dict exists $recipe $role]} {
      error "$plan_file:$number: role $role is given twice"
    }
    lappend recipe $role $master_name
  } elseif {$kind eq "group" && [llength $fields] in {4 8}} {
    lassign $fields - name region units
    if {[dict exists $group_boxes $name]} {
      error "$plan_file:$number: group $name is given twice"
    }
    set box {}
    foreach value [lrange $fields 4 end] {
      lappend box [expr {round($value * $dbu)}]
    }
    lappend groups [dict create name $name region $region units [split $units ,] box $box]
    dict set group_boxes $name $box
  } else {
    error "$plan_file:$number: unread line: [string trim $line]"
  }
}
close $plan
if {![dict exists $recipe tie] || ![llength $groups]} {
  error "$plan_file: a plan needs a tie cell and at least one group"
}

# WIRE CHANNELS
# Gaps between the blocks that the settings list carry only wires, and
# neither an anchor nor a spare cell may lie in one. A gap is taken where two
# such blocks face each other across at most the channel width, over the
# stretch that both of them span.
proc listed_pair {first second} {
  global wire_channel_pairs
  set masters [list [[$first getMaster] getName] [[$second getMaster] getName]]
  foreach pair $wire_channel_pairs {
    foreach order [list $masters [lreverse $masters]] {
      if {[string match [lindex $pair 0] [lindex $order 0]] && [string match [lindex $pair 1] [lindex $order 1]]} {
        return 1
      }
    }
  }
  return 0
}

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set channels {}
set limit [expr {$wire_channel_width * $dbu}]
foreach first $blocks {
  foreach second $blocks {
    if {$first eq $second || ![listed_pair $first $second]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set name "[$first getName] and [$second getName]"
    set x0 [expr {max([$a xMin], [$b xMin])}]
    set x1 [expr {min([$a xMax], [$b xMax])}]
    if {[$b yMin] >= [$a yMax] && [$b yMin] - [$a yMax] <= $limit && $x0 < $x1} {
      lappend channels [list $x0 [$a yMax] $x1 [$b yMin] $name]
    }
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    if {[$b xMin] >= [$a xMax] && [$b xMin] - [$a xMax] <= $limit && $y0 < $y1} {
      lappend channels [list [$a xMax] $y0 [$b xMin] $y1 $name]
    }
  }
}
puts "spares: [llength $channels] wire channels"

proc wire_channel {box} {
  span_channel [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc span_channel {left bottom right top} {
  foreach channel $::channels {
    lassign $channel x0 y0 x1 y1 name
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      return $name
    }
  }
  return ""
}

# REGISTERS OF EACH GROUP
# Only registers keep their unit's name in the flat netlist, so a group is
# placed among the registers of the units it serves.
proc unit_registers {units box} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni $units} {
      continue
    }
    if {[wire_channel [$inst getBBox]] ne ""} {
      continue
    }
    lassign [inst_center $inst] x y
    if {[llength $box]} {
      lassign $box x0 y0 x1 y1
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
        continue
      }
    }
    lappend points [list $x $y]
  }
  return $points
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# LOCAL DENSITY
# Cell area is summed in square bins. A group in the densest rows takes the
# sites that the repairs after it need beside the paths there, so each
# anchor is taken where the rows have room.
set bin [expr {round($density_bin_um * $dbu)}]
set bin_areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [inst_center $inst] x y
  dict incr bin_areas "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {[$master getWidth] * [$master getHeight]}]
}

proc local_density {point} {
  global bin bin_areas
  lassign $point x y
  set area 0
  foreach column {-1 0 1} {
    foreach row {-1 0 1} {
      set key "[expr {$x / $bin + $column}] [expr {$y / $bin + $row}]"
      if {[dict exists $bin_areas $key]} {
        incr area [dict get $bin_areas $key]
      }
    }
  }
  expr {double($area) / (9.0 * $bin * $bin)}
}

# REGISTERS AROUND A POINT
# A group lies inside its logic when more than half of the registers nearest
# its centre belong to the units it serves (the specification's Spare cells
# section, which the spare check judges). An anchor is taken only where at
# least anchor_own_min of its anchor_nearest nearest registers are the
# group's own, so that the shift of legalization keeps the group inside. The
# registers are those of the placed design, before any spare is inserted.
set all_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lassign [inst_center $inst] x y
    lappend all_registers [list [lindex [split [$inst getName] .] 0] $x $y]
  }
}

proc own_nearest {point units} {
  global all_registers anchor_nearest
  lassign $point point_x point_y
  set ranked [lmap register $all_registers {
    lassign $register unit x y
    list $unit [expr {($x - $point_x) ** 2 + ($y - $point_y) ** 2}]
  }]
  set own 0
  foreach register [lrange [lsort -real -index 1 $ranked] 0 [expr {$anchor_nearest - 1}]] {
    if {[lindex $register 0] in $units} {
      incr own
    }
  }
  return $own
}

# Of the group's own registers nearest to a centre that lie inside its
# logic, the anchor is the one in the least dense bins, and the nearest of
# those where several are equal.
proc open_anchor {points centre units} {
  global anchor_candidates anchor_nearest anchor_own_min group_width
  lassign $centre centre_x centre_y
  set ranked {}
  foreach point $points {
    lassign $point x y
    # A group starts as one line of cells centred on its anchor, and that
    # line must stay out of the wire channels too.
    if {[span_channel [expr {$x - $group_width}] $y [expr {$x + $group_width}] [expr {$y + 1}]] ne ""} {
      continue
    }
    lappend ranked [list $point [expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]]
  }
  set nearest {}
  foreach entry [lsort -real -index 1 $ranked] {
    if {[own_nearest [lindex $entry 0] $units] >= $anchor_own_min} {
      lappend nearest $entry
      if {[llength $nearest] == $anchor_candidates} {
        break
      }
    }
  }
  if {![llength $nearest]} {
    error "spares: no register of [join $units ,] has $anchor_own_min of its $anchor_nearest nearest registers in its units"
  }
  set rated [lmap entry $nearest { list [lindex $entry 0] [local_density [lindex $entry 0]] }]
  lindex [lsort -real -index 1 $rated] 0 0
}

# Groups that share a region and box split its registers by k-means. The
# start centres are those of equal shares of the registers sorted along the
# region's long side, so the result is the same in every run and the groups
# keep their order along that side.
proc spread_centres {points count} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set centres {}
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $sorted] / $count}]
    set last [expr {($part + 1) * [llength $sorted] / $count - 1}]
    lappend centres [centroid [lrange $sorted $first $last]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set index 0
      foreach centre $centres {
        lassign $centre centre_x centre_y
        set distance [expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset members $best end+1 $point
    }
    set moved_centres {}
    foreach centre $centres cluster $members {
      lappend moved_centres [expr {[llength $cluster] ? [centroid $cluster] : $centre}]
    }
    if {$moved_centres eq $centres} {
      break
    }
    set centres $moved_centres
  }
  return $centres
}

set shares {}
foreach group $groups {
  dict lappend shares [list [dict get $group region] [dict get $group box]] [dict get $group name]
}
set group_width 0
dict for {role master_name} $recipe {
  incr group_width [[[ord::get_db] findMaster $master_name] getWidth]
}
set group_units_of {}
foreach group $groups {
  dict set group_units_of [dict get $group name] [dict get $group units]
}
set anchors {}
dict for {share names} $shares {
  lassign $share region box
  set units {}
  foreach group $groups {
    if {[dict get $group name] in $names} {
      lappend units {*}[dict get $group units]
    }
  }
  set points [unit_registers [lsort -unique $units] $box]
  if {[llength $points] < [llength $names]} {
    error "spares: region $region has [llength $points] registers for [llength $names] groups"
  }
  foreach name $names centre [spread_centres $points [llength $names]] {
    set group_units [dict get $group_units_of $name]
    dict set anchors $name [open_anchor [unit_registers $group_units $box] $centre $group_units]
  }
}

# PLACES BEFORE
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places]

# GROUPS
# Every input is tied to the group's own tie cell and every output is left
# open. The cells start in a line on the anchor's row and are legalized below.
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "no row at y [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}] um"
}

set spares {}
foreach group $groups {
  set name [dict get $group name]
  lassign [dict get $anchors $name] anchor_x anchor_y
  set tie_net [odb::dbNet_create $block spare_${name}_low]
  set members {}
  dict for {role master_name} $recipe {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${name}_$role]
    if {$inst eq "NULL"} {
      error "spares: cannot create spare_${name}_$role"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {$role eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie_net
      } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
    lappend spares [list $inst $name [dict get $group region]]
  }
  set row [row_at $anchor_y]
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {$anchor_x - $width / 2}]
  foreach inst $members {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  $tie_net setDoNotTouch 1
}
global_connect

# LEGALIZATION
# Every other cell is locked, so that the legalizer moves only the spares
# onto free sites next to their anchors.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The wire channels are blocked while the spares are legalized, so that none
# is pushed into one from a full row beside it.
set channel_blockages {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  lappend channel_blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
}
detailed_placement
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The flops stay free of dont_touch, which would stop the clock tree builder
# (ODB-0370). Their firm placement alone holds them.
foreach spare $spares {
  set inst [lindex $spare 0]
  $inst setPlacementStatus FIRM
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
check_placement -verbose

# SPARE LIST
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set out [open $results/spares.csv w]
puts $out "instance,cell,group,region,x_um,y_um,orient"
foreach spare $spares {
  lassign $spare inst name region
  lassign [$inst getLocation] x y
  puts $out [format "%s,%s,%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] $name $region \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $def_orient [$inst getOrient]]]
}
close $out

# CHECKS
# No cell of the placed design may move, and every group must lie in its box
# and outside the wire channels.
set faults {}
set places_after [cell_places]
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend faults "$name removed"
  } elseif {[dict get $places_after $name] ne $place} {
    lappend faults "$name moved from [lrange $place 1 end] to [lrange [dict get $places_after $name] 1 end]"
  }
}

foreach spare $spares {
  lassign $spare inst name
  set cell [$inst getBBox]
  set box [dict get $group_boxes $name]
  if {[llength $box]} {
    lassign $box x0 y0 x1 y1
    if {[$cell xMin] < $x0 || [$cell yMin] < $y0 || [$cell xMax] > $x1 || [$cell yMax] > $y1} {
      lappend faults "[$inst getName] outside the box of group $name"
    }
  }
  set channel [wire_channel $cell]
  if {$channel ne ""} {
    lappend faults "[$inst getName] in the channel between $channel"
  }
}
foreach group $groups {
  set name [dict get $group name]
  set boxes [lmap spare $spares {
    if {[lindex $spare 1] ne $name} continue
    [lindex $spare 0] getBBox
  }]
  set centre [list [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] +
                           [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]) / 2}] \
                   [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] +
                           [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]) / 2}]]
  set own [own_nearest $centre [dict get $group units]]
  if {2 * $own <= $anchor_nearest} {
    lappend faults "group $name has $own of its $anchor_nearest nearest registers in [join [dict get $group units] ,]"
  }
}
set faults [concat $faults [check_supplies 1]]

# REPORT
proc figure {figures pattern} {
  regexp $pattern $figures -> value
  return $value
}

set spare_area 0.0
foreach spare $spares {
  set master [[lindex $spare 0] getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set figures_after [design_figures]
set report [open $reports/3_spares.rpt w]
puts $report "stage 3_spares"
puts $report [format "spare groups %d, cells %d, area %.2f um2, utilization %s%% before and %s%% after" \
  [llength $groups] [llength $spares] $spare_area [figure $figures_before {utilization ([\d.]+)%}] \
  [figure $figures_after {utilization ([\d.]+)%}]]
foreach group $groups {
  set name [dict get $group name]
  set boxes [lmap spare $spares {
    if {[lindex $spare 1] ne $name} continue
    [lindex $spare 0] getBBox
  }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  puts $report [format "group %-8s %-18s centre %8.3f %8.3f um" $name [dict get $group region] \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}
puts $report $figures_after
close $report
puts [exec cat $reports/3_spares.rpt]

save_stage 3_spares
write_def $results/3_spares.def
if {[report_faults spares $faults]} {
  error "spares: [llength $faults] faults"
}
