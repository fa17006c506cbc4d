# ROUTING COMPARED
# Two DEFs of one design are read section by section. Each net's wiring is
# its routing statements as a set, so that a net written in another order
# counts as unchanged. Every other section must be equal, and the components
# (cells and fill) above all, since they hold the base layers.
proc read_def_sections {file} {
  set sections {}
  set connections {}
  set wiring {}
  set section header
  set channel [open $file]
  set name ""
  while {[gets $channel line] >= 0} {
    set text [string trim $line]
    if {$section eq "header" && [regexp {^([A-Z]+) \d+ ;$} $text -> keyword] &&
        $keyword in {VIAS NONDEFAULTRULES COMPONENTS PINS SPECIALNETS NETS BLOCKAGES REGIONS GROUPS FILLS PINPROPERTIES}} {
      set section $keyword
      dict append sections $section "$text\n"
      continue
    }
    if {$section ne "header" && $text eq "END $section"} {
      dict append sections $section "$text\n"
      set section header
      continue
    }
    if {$section ne "NETS"} {
      dict append sections $section "$text\n"
      continue
    }
    if {[regexp {^- (\S+)} $text -> name]} {
      dict set connections $name ""
      dict set wiring $name {}
    }
    set end [string match "*;" $text]
    set text [string trim [string trimright $text ";"]]
    if {[regexp {^(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW) (.*)$} $text -> - - statement]} {
      dict lappend wiring $name [string trim $statement]
    } else {
      dict append connections $name "$text "
    }
    if {$end} {
      set name ""
    }
  }
  close $channel
  dict for {name statements} $wiring {
    dict set wiring $name [lsort -unique $statements]
  }
  return [list $sections $connections $wiring]
}

# Layers of a routing statement: its own, and those of the via that ends it,
# from the design's vias or the technology's. A via found in neither is
# returned as unknown, since its layers cannot be judged.
proc statement_layers {statement} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set layers [list [lindex $statement 0]]
  set last [lindex $statement end]
  if {$last ne ")" && ![string is double -strict $last]} {
    set via NULL
    if {$block ne "NULL"} {
      set via [$block findVia $last]
    }
    if {$via eq "NULL"} {
      set via [$tech findVia $last]
    }
    if {$via eq "NULL"} {
      return [list $layers $last]
    }
    foreach box [$via getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [list $layers {}]
}

proc layer_kind {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    return unknown
  }
  return [string tolower [$layer getType]]
}

proc def_value {dictionary key default} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

# The changes from one DEF to the other. The edited nets are those whose
# pins a fix changed or that it made. Keys: sections (changed sections other
# than NETS), rewired (edited nets whose wiring changed), moved (other nets
# whose wiring changed), layers (changed routing statements by layer),
# layers_by_net, other_layers (changed layers that are no routing or cut
# layer) and unknown_vias.
proc def_compare {before_file after_file edited} {
  lassign [read_def_sections $before_file] sections_before connections_before wiring_before
  lassign [read_def_sections $after_file] sections_after connections_after wiring_after

  set section_changes {}
  foreach section [lsort -unique [concat [dict keys $sections_before] [dict keys $sections_after]]] {
    if {$section eq "NETS"} {
      continue
    }
    if {[def_value $sections_before $section ""] ne [def_value $sections_after $section ""]} {
      lappend section_changes $section
    }
  }

  set rewired_nets {}
  set moved_nets {}
  set changed_layers {}
  set layers_by_net {}
  set unknown_vias {}
  foreach name [lsort -unique [concat [dict keys $wiring_before] [dict keys $wiring_after]]] {
    set before [def_value $wiring_before $name {}]
    set after [def_value $wiring_after $name {}]
    if {$before eq $after &&
        [def_value $connections_before $name ""] eq [def_value $connections_after $name ""]} {
      continue
    }
    if {$name in $edited} {
      lappend rewired_nets $name
    } else {
      lappend moved_nets $name
    }
    set changed_statements {}
    foreach statement $before {
      if {$statement ni $after} {
        lappend changed_statements $statement
      }
    }
    foreach statement $after {
      if {$statement ni $before} {
        lappend changed_statements $statement
      }
    }
    set net_layers {}
    foreach statement $changed_statements {
      lassign [statement_layers $statement] layers via
      if {$via ne ""} {
        dict set unknown_vias $via 1
      }
      foreach layer $layers {
        dict incr changed_layers $layer
        dict set net_layers $layer 1
      }
    }
    dict set layers_by_net $name [lsort -dictionary [dict keys $net_layers]]
  }

  set other_layers {}
  dict for {layer count} $changed_layers {
    if {[layer_kind $layer] ni {routing cut}} {
      lappend other_layers $layer
    }
  }
  return [dict create sections $section_changes rewired $rewired_nets moved $moved_nets \
    layers $changed_layers layers_by_net $layers_by_net other_layers $other_layers \
    unknown_vias [lsort [dict keys $unknown_vias]]]
}

# A fix of metal and vias may add vias to the VIAS section and change NETS,
# and nothing else.
proc def_compare_faults {comparison} {
  set faults {}
  foreach section [dict get $comparison sections] {
    if {$section ne "VIAS"} {
      lappend faults "DEF section $section changed"
    }
  }
  foreach layer [dict get $comparison other_layers] {
    lappend faults "wiring changed on $layer, which is no metal or via layer"
  }
  foreach via [dict get $comparison unknown_vias] {
    lappend faults "wiring changed with via $via, which neither the design nor the technology defines"
  }
  return $faults
}
