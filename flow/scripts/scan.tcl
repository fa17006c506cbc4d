# SCAN FLOPS
# The library's scan flops (SDFH, SDFL) have only QN, as DFFHQN and DFFLQN do,
# so those swap pin for pin. DFFHQx4 and DFFLQx4 drive Q and get an inverter
# behind the scan flop's QN.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    return [list SDF${edge}x${drive}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(R|L|SL)$} $master -> edge vt]} {
    return [list SDF${edge}x4_ASAP7_75t_$vt 1]
  }
  return {}
}

proc scan_excluded {name} {
  global scan_exclude
  foreach prefix $scan_exclude {
    if {[regexp "^[string map {. \\.} $prefix]\[./\]" $name]} {
      return 1
    }
  }
  return 0
}

proc is_scan_flop {master} {
  regexp {^SDF[HL]x[1-4]_ASAP7_75t_} $master
}

# Flops to swap, as {instance twin needs_inverter}. A sequential cell with no
# twin outside the excluded modules stops the run.
proc scan_candidates {block} {
  set found {}
  set orphans {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL|SDF)} $master] || [is_scan_flop $master]} {
      continue
    }
    if {[scan_excluded [$inst getName]]} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
      lappend orphans "[$inst getName] ($master)"
      continue
    }
    lappend found [list $inst {*}$twin]
  }
  if {[llength $orphans]} {
    puts "ERROR: no scan flop for [join [lrange $orphans 0 19] {, }]"
    error "[llength $orphans] sequential cells have no scan twin"
  }
  return $found
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc inverter_master {vt} {
  [ord::get_db] findMaster INVx2_ASAP7_75t_$vt
}

# Cell area once every candidate is a scan flop.
proc cell_area_after_scan {block} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [$block getInsts] {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  foreach candidate [scan_candidates $block] {
    lassign $candidate inst twin inverted
    set area [expr {$area - [master_area [$inst getMaster]] + [master_area [$db findMaster $twin]]}]
    if {$inverted} {
      regexp {_(R|L|SL)$} $twin -> vt
      set area [expr {$area + [master_area [inverter_master $vt]]}]
    }
  }
  return $area
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SWAP
proc scan_swap {block} {
  global scan_enable
  set db [ord::get_db]
  set enable [port_net $block $scan_enable]
  set count 0
  foreach candidate [scan_candidates $block] {
    lassign $candidate inst twin inverted
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach pin {CLK D} {
      if {[dict exists $nets $pin]} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$flop findITerm SE] connect $enable
    if {$inverted} {
      regexp {_(R|L|SL)$} $twin -> vt
      set net [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $net
      set inverter [odb::dbInst_create $block [inverter_master $vt] ${name}_q]
      [$inverter findITerm A] connect $net
      if {[dict exists $nets Q]} {
        [$inverter findITerm Y] connect [dict get $nets Q]
      }
    } elseif {[dict exists $nets QN]} {
      [$flop findITerm QN] connect [dict get $nets QN]
    }
    incr count
  }
  puts "scan: $count flops swapped to scan flops"
  return $count
}

# STITCH
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The output of a scan flop that feeds the chain: QN, or the net that the
# inverter of a Q flop drives, so that the chain sees no extra stage.
proc scan_output_net {block flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $net
  }
  return $net
}

# A scan output port is tied low until it is stitched, either by a tie cell
# or through a port buffer from one.
proc drive_scan_output {block port net} {
  set db [ord::get_db]
  set out [port_net $block $port]
  set driver ""
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie [$input getNet]
    $input disconnect
    remove_idle_ties $tie
    $input connect $net
    return
  }
  if {$driver ne ""} {
    set tie $out
    $driver disconnect
    remove_idle_ties $tie
  }
  global scan_buffer
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "[string map {\[ _ \] {}} $port]_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
}

proc remove_idle_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# CLOCK SOURCES
# The instance whose output starts the flop's clock: clock gates and buffers
# on the way are passed, so this is the clock mux for every gated register.
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [regsub {[./][^./]+$} [$inst getName] {}]
    }
  }
  return ""
}

# A chain link between two trees that the constraints do not balance, such as
# the register port's clock and the core clock, is a crossing in the
# functional modes and needs a hold fix of the whole difference in insertion.
# The flops of each source named in scan_clock_order therefore stay together,
# in that order, ahead of the rest, so that a chain crosses at most once.
proc group_by_clock_source {flops} {
  global scan_clock_order
  if {![info exists scan_clock_order] || $scan_clock_order eq ""} {
    return $flops
  }
  set groups {}
  foreach flop $flops {
    set source [clock_source $flop]
    set rank [lsearch -exact $scan_clock_order $source]
    if {$rank < 0} {
      set rank [llength $scan_clock_order]
    }
    dict lappend groups $rank $flop
  }
  set ordered {}
  foreach rank [lsort -integer [dict keys $groups]] {
    lappend ordered {*}[dict get $groups $rank]
  }
  return $ordered
}

# Chains split the placed scan flops into bands by height, one chain a band,
# and run through each band in columns, down one and up the next, across the
# die. A chain ends on its scan output port, or on the pin that the settings
# name, where the chain goes on through a hardened block.
proc scan_stitch {block file} {
  global scan_chains scan_column_um scan_no_chain_end scan_input scan_output
  global scan_bands_from scan_columns_from scan_chain_end
  set dbu [$block getDbUnitsPerMicron]
  set rising {}
  set falling {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_scan_flop $master]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan flop [$inst getName] is not placed"
    }
    if {[string match SDFL* $master]} {
      lappend falling [list $inst {*}[inst_center $inst]]
    } else {
      lappend rising [list $inst {*}[inst_center $inst]]
    }
  }
  set total [expr {[llength $rising] + [llength $falling]}]
  if {$total < $scan_chains} {
    error "only $total scan flops for $scan_chains chains"
  }

  # bands by height, chain 0 at the south or north edge
  set by_height [lsort -integer -index 2 $rising]
  if {$scan_bands_from eq "north"} {
    set by_height [lreverse $by_height]
  }
  set bands {}
  set start 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * [llength $by_height] / $scan_chains}]
    lappend bands [lrange $by_height $start [expr {$end - 1}]]
    set start $end
  }

  # falling-edge flops close the chains, so no lock-up latch is needed
  set order {}
  set column [expr {round($scan_column_um * $dbu)}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set keyed {}
    foreach flop [lindex $bands $chain] {
      lassign $flop inst x y
      set index [expr {$x / $column}]
      if {$scan_columns_from eq "east"} {
        set index [expr {-$index}]
      }
      lappend keyed [list $inst $index [expr {abs($index) % 2 ? -$y : $y}]]
    }
    set flops [group_by_clock_source [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $item 0 }]]
    set first [expr {$chain * [llength $falling] / $scan_chains}]
    set last [expr {($chain + 1) * [llength $falling] / $scan_chains - 1}]
    foreach item [lsort -integer -index 1 [lrange $falling $first $last]] {
      lappend flops [lindex $item 0]
    }

    # no chain ends on the first stage of a synchronizer
    set back [expr {[llength $flops] - 1}]
    while {$back > 0 && [regexp $scan_no_chain_end [[lindex $flops $back] getName]]} {
      incr back -1
    }
    set moved [lindex $flops $back]
    set flops [lreplace $flops $back $back]
    lappend flops $moved
    lappend order $flops
  }

  # wire the chains
  set out [open $file w]
  puts $out "# Scan chains of $::design, written by the flow's scan stitch (flow/scripts/scan.tcl)."
  puts $out "# Columns: chain, position from scan_in, instance, inversions from scan_in to the flop's D."
  puts $out "# Every scan flop drives the chain from QN, so each stage inverts: the flop at position p"
  puts $out "# holds the scan_in bit inverted p times, and scan_out, the last flop's QN, is inverted"
  puts $out "# once per flop of the chain. A chain that ends on a block's pin goes on there."
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $order $chain]
    if {$scan_chain_end eq ""} {
      set end "${scan_output}\[$chain\]"
    } else {
      set end [subst $scan_chain_end]
    }
    puts $out "# chain $chain: ${scan_input}\[$chain\] to $end"
    set previous [port_net $block "${scan_input}\[$chain\]"]
    set position 0
    foreach flop $flops {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      puts $out "$chain $position [$flop getName] [expr {$position % 2}]"
      set previous [scan_output_net $block $flop]
      incr position
    }
    if {$scan_chain_end eq ""} {
      drive_scan_output $block $end $previous
    } else {
      lassign [split $end /] name pin
      set iterm [[$block findInst $name] findITerm $pin]
      $iterm disconnect
      $iterm connect $previous
    }
    puts "scan: chain $chain has [llength $flops] flops, inverted [expr {[llength $flops] % 2}] times"
  }
  close $out
}

# SCAN ENABLE TREE
# The scan enable is a constant in every timed mode, so only the slew limit
# shapes its tree, and the timer's own slew reads low on long resistive
# wires. The tree is therefore built by location so that no net of it is
# long: a leaf buffer in each small tile drives the loads there, and a chain
# of trunk buffers, one per large tile in a snake from the port, drives the
# leaves of its tile and the next trunk buffer. Its delay is not timed.
proc pin_object {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {\[ \\\[ \] \\\]} $name]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [inst_center [$iterm getInst]] x y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    lappend buffers $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend buffers {*}[tree_buffers [$output getNet]]
      }
    }
  }
  return $buffers
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set n [llength $points]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Loads as {iterm x y}, grouped by tile. A tile with more than fanout loads
# is halved across its longer side until each part is small enough, so that
# the parts' wires do not overlap.
proc split_group {members fanout} {
  if {[llength $members] <= $fanout} {
    return [list $members]
  }
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set members [lsort -real -index [expr {$wide ? 1 : 2}] $members]
  set half [expr {[llength $members] / 2}]
  return [concat [split_group [lrange $members 0 [expr {$half - 1}]] $fanout] \
    [split_group [lrange $members $half end] $fanout]]
}

proc tile_groups {loads size fanout} {
  set tiles {}
  foreach load $loads {
    lassign $load iterm x y
    dict lappend tiles [list [expr {int($x / $size)}] [expr {int($y / $size)}]] $load
  }
  set groups {}
  dict for {tile members} $tiles {
    foreach part [split_group $members $fanout] {
      lappend groups [list $tile $part]
    }
  }
  return $groups
}

proc insert_tree_buffer {cell members name} {
  set pins [lmap member $members { pin_object [lindex $member 0] }]
  set location [centroid [lmap member $members { lrange $member 1 2 }]]
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
    -buffer_name $name -net_name $name]
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  return [list $db_inst {*}$location]
}

# The port's own buffer, held since global placement, stays as the root.
proc scan_enable_root {block} {
  global scan_enable_port
  set net [[$block findBTerm $scan_enable_port] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] isDoNotTouch]} {
    foreach iterm [[[lindex $iterms 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

proc build_scan_enable_tree {block} {
  global scan_enable_port scan_enable_leaf_um scan_enable_trunk_um
  global scan_enable_leaf_cell scan_enable_trunk_cell scan_enable_fanout
  set net [scan_enable_root $block]

  # Old tree
  set old [tree_buffers $net]
  if {[llength $old]} {
    remove_buffers {*}[lmap inst $old { get_cells [string map {\[ \\\[ \] \\\]} [$inst getName]] }]
  }
  set net [scan_enable_root $block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[pin_location $iterm]]
    }
  }

  # Leaves
  set leaves {}
  foreach group [tile_groups $loads $scan_enable_leaf_um $scan_enable_fanout] {
    lassign [insert_tree_buffer $scan_enable_leaf_cell [lindex $group 1] scan_en_leaf] inst x y
    lappend leaves [list [$inst findITerm A] $x $y]
  }

  # Trunk, in a snake of large tiles from the port
  lassign [[$block findBTerm $scan_enable_port] getFirstPinLocation] found px py
  set dbu [$block getDbUnitsPerMicron]
  set from_top [expr {$py > [[$block getDieArea] yCenter]}]
  set trunk {}
  foreach group [tile_groups $leaves $scan_enable_trunk_um 1000] {
    lassign [lindex $group 0] column row
    if {$from_top} {
      set row [expr {-$row}]
    }
    set column [expr {$row % 2 ? -$column : $column}]
    lappend trunk [list $row $column [lindex $group 1]]
  }
  set trunk [lsort -integer -index 0 [lsort -integer -index 1 $trunk]]
  set next {}
  set count [llength $leaves]
  foreach item [lreverse $trunk] {
    set members [lindex $item 2]
    if {$next ne ""} {
      lappend members $next
    }
    lassign [insert_tree_buffer $scan_enable_trunk_cell $members scan_en_trunk] inst x y
    set next [list [$inst findITerm A] $x $y]
    incr count
  }

  # Held from later repairs
  foreach inst [$block getInsts] {
    if {[regexp {^scan_en_(leaf|trunk)} [$inst getName]]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
  puts "scan enable tree: [llength $old] buffers removed, [llength $leaves] leaves, [llength $trunk] trunk buffers, [llength $loads] loads"
}
