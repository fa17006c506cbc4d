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
    set flops [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $item 0 }]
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
