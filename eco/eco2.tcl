source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/checks.tcl
source $flow_dir/scripts/def_compare.tcl
source $settings_dir/route.tcl
source $::env(ECO_DIR)/settings.tcl

proc eco_tool_options {command} {
  return {}
}
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

# START
# Release 1.3's routed top and its parasitics, as make rebuilt them.
set ::clock_tree_built 1
read_liberty_corners {slow fast}
read_db $::env(START_DB)
read_modes {slow fast}
set_wire_values
set_cell_limits
read_spef $::env(START_SPEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes [lmap scene [sta::scenes] { $scene name }]
set slow_scenes [lsearch -all -inline $scenes *_slow]
set fast_scenes [lsearch -all -inline $scenes *_fast]

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc scene_slacks {} {
  set slacks {}
  foreach scene $::scenes {
    dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $slacks
}
set slacks_before [scene_slacks]

# A register keeps its RTL name up to the synthesizer's suffix.
proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lindex [split [string map {\\ {}} [$inst getName]] {$}] 0] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco2: register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

# NETS BY FUNCTION
# The start's netlist is searched for the nets that carry each function of
# the patch, written from the RTL in terms of register states. A function
# carried by several nets (a net and its buffered copies) is taken from the
# copy nearest to the cell that reads it.
set nets_file $reports/eco2_nets.tcl
set functional_nets {}
puts [exec python3 $::env(ECO_DIR)/eco2_nets.py --netlist $::env(START_NETLIST) \
  --liberty {*}[liberty_files slow] --out $nets_file 2>@1]
source $nets_file

proc net_distance {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set length [distance [list $x $y] $point]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}

proc nearest_net {names point} {
  set best ""
  set best_length ""
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "eco2: net $name of the netlist is not in the database"
    }
    set length [net_distance $net $point]
    if {$length ne "" && ($best eq "" || $length < $best_length)} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "eco2: none of $names has a placed pin"
  }
  return $best
}

proc function_net {role point} {
  if {![dict exists $::functional_nets $role] || ![llength [dict get $::functional_nets $role]]} {
    error "eco2: no net carries $role"
  }
  return [nearest_net [dict get $::functional_nets $role] $point]
}

# SPARE GROUPS
# A group is free while every input of its cells is on its tie net and every
# output is open.
set spare_list [open $::env(START_SPARES)]
gets $spare_list
set spares {}
while {[gets $spare_list line] >= 0} {
  lassign [split $line ,] name cell group region
  dict set spares $group region $region
  dict set spares $group [string range $name [string length spare_${group}_] end] [$block findInst $name]
}
close $spare_list

proc tie_net {group} {
  foreach iterm [[dict get $::spares $group tie] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc group_free {group} {
  set tie [tie_net $group]
  dict for {role inst} [dict get $::spares $group] {
    if {$role in {region tie}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
        return 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return 1
}

set taken {}
proc take_group {point} {
  global spares spare_region taken
  set best ""
  dict for {group roles} $spares {
    if {[dict get $roles region] ne $spare_region || $group in $taken || ![group_free $group]} {
      continue
    }
    set length [distance [inst_center [dict get $roles flop]] $point]
    if {$best eq "" || $length < $best_length} {
      set best $group
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "eco2: no free group left in $spare_region"
  }
  lappend taken $best
  return $best
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# CELLS AND NETS BEFORE
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] { pin_name $iterm }]
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set cells_before [cell_places]
set pins_before [net_pins]

# ANCHORS
set ctrl_flops [lmap name $register_anchor { find_register $name }]
set read_flop [find_register $read_register]
set id_flops [lmap name $id_registers { find_register $name }]
set round_fire_n [function_net round_fire_n [centroid $ctrl_flops]]
set grant_loads {}
foreach iterm [$round_fire_n getITerms] {
  if {[$iterm isInputSignal]} {
    lappend grant_loads $iterm
  }
}
set grant_point [centroid [lmap iterm $grant_loads { $iterm getInst }]]

set register_group [take_group [centroid $ctrl_flops]]
set read_group [take_group [inst_center $read_flop]]
set id_group [take_group [centroid $id_flops]]
set grant_group [take_group $grant_point]
foreach {function group} [list register $register_group read $read_group id $id_group grant $grant_group] {
  puts "eco2: $function takes group $group"
}

proc spare {group role} {
  return [dict get $::spares $group $role]
}

# EDIT HELPERS
# Spares, tie nets, clock nets and the scan enable's tree are held. Each is
# let go only while one pin is moved.
set edits {}
set used {}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $net {*}[expr {$old ne "NULL" ? [list $old] : {}}]] {
    lappend held $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object state} $held {
    $object setDoNotTouch $state
  }
  lappend ::edits [format "%-28s %-4s %s -> %s" [$inst getName] $pin \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
  if {[string match spare_* [$inst getName]] && [$inst getName] ni $::used} {
    lappend ::used [$inst getName]
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco2: net $name exists already"
  }
  return $net
}

# A register's data input moves to a new net, which the patch drives.
proc take_input {inst pin name} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [new_net $name]
  attach $inst $pin $net
  return [list $old $net]
}

# SHIFT ENABLE LEAVES
# The tree is walked from the port through its buffers, and a leaf net is one
# that drives scan flops, clock gates or lanes.
proc leaf_nets {port} {
  set start [[[ord::get_db_block] findBTerm $port] getNet]
  set leaves {}
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      } else {
        incr others
      }
    }
    if {$others} {
      lappend leaves $net
    }
    foreach buffer $buffers {
      lappend queue [[$buffer findITerm Y] getNet]
    }
  }
  return $leaves
}

foreach {layer_name adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer_name $adjustment
}
global_route -start_incremental

# CAL_HOLD REGISTER
# The spare flop runs on the clock net of the nearest CTRL flop, which the
# register file's clock gate opens on a write or in reset. It stores the
# bit itself, as the RTL's register does: D = reset_n AND next, built as a
# NAND and an inverter, and the flop's QN is inverted once more to give
# cal_hold. In shift the flop loads cal_hold, its own state, so a scan dump
# leaves it unchanged.
set flop [spare $register_group flop]
set flop_point [inst_center $flop]
set nearest_ctrl [lindex [lsort -command {apply {{a b} {
  expr {[distance [inst_center $a] $::flop_point] - [distance [inst_center $b] $::flop_point]}
}}} $ctrl_flops] 0]
set ctrl_clock [[$nearest_ctrl findITerm CLK] getNet]
set leaves [leaf_nets $scan_enable_port]
set scan_leaf [nearest_net [lmap net $leaves { $net getName }] $flop_point]

set cal_hold [new_net eco2_cal_hold]
set hold_n [new_net eco2_cal_hold_n]
set hold_next [new_net eco2_cal_hold_next]
set hold_gated_n [new_net eco2_cal_hold_gated_n]
set hold_d [new_net eco2_cal_hold_d]
set mux [spare $register_group ao22]
set gate [spare $register_group nand2_0]
set gate_invert [spare $register_group inv_1]
set output_invert [spare $register_group inv_0]
set mux_point [inst_center $mux]
attach $mux A1 [function_net ctrl_write_n $mux_point]
attach $mux A2 $cal_hold
attach $mux B1 [function_net ctrl_write $mux_point]
attach $mux B2 [function_net write_data_2 $mux_point]
attach $mux Y $hold_next
attach $gate A [function_net reset_n [inst_center $gate]]
attach $gate B $hold_next
attach $gate Y $hold_gated_n
attach $gate_invert A $hold_gated_n
attach $gate_invert Y $hold_d
attach $output_invert A $hold_n
attach $output_invert Y $cal_hold
attach $flop CLK $ctrl_clock
attach $flop D $hold_d
attach $flop SE $scan_leaf
attach $flop SI $cal_hold
attach $flop QN $hold_n

# READ DATA BIT 2
# A local read of CTRL sets bit 2 of the read data register's input when
# cal_hold is 1. The term is exec AND the CTRL address AND no engine or
# capture answer AND cal_hold; a local read of CTRL has bit 2 at 0 before.
set read_first [spare $read_group nand2_0]
set read_second [spare $read_group nand2_1]
set read_term [spare $read_group nor2_0]
set read_or [spare $read_group ao22]
lassign [take_input $read_flop D eco2_read_data_2] read_old read_new
set read_access [new_net eco2_ctrl_access_n]
set read_hold [new_net eco2_ctrl_hold_n]
set read_set [new_net eco2_read_hold]
set point [inst_center $read_first]
attach $read_first A [function_net execute $point]
attach $read_first B [function_net ctrl_address $point]
attach $read_first Y $read_access
attach $read_second A [function_net local_ack_n $point]
attach $read_second B $cal_hold
attach $read_second Y $read_hold
attach $read_term A $read_access
attach $read_term B $read_hold
attach $read_term Y $read_set
attach $read_or A1 $read_set
attach $read_or A2 $read_set
attach $read_or B1 $read_old
attach $read_or B2 $read_old
attach $read_or Y $read_new

# ID
# A local read of ID clears bit 0 and sets bit 1 of the read data register's
# input: 0x71C0_0001 becomes 0x71C0_0002.
lassign $id_flops id_flop_0 id_flop_1
set id_select [spare $id_group nand2_0]
set id_bit_0 [spare $id_group ao22]
set id_invert [spare $id_group inv_0]
set id_bit_1 [spare $id_group nand2_1]
lassign [take_input $id_flop_0 D eco2_read_data_0] id_old_0 id_new_0
lassign [take_input $id_flop_1 D eco2_read_data_1] id_old_1 id_new_1
set id_read_n [new_net eco2_id_read_n]
set id_old_1_n [new_net eco2_read_data_1_n]
set point [inst_center $id_select]
attach $id_select A [function_net execute $point]
attach $id_select B [function_net id_read $point]
attach $id_select Y $id_read_n
attach $id_bit_0 A1 $id_old_0
attach $id_bit_0 A2 $id_read_n
attach $id_bit_0 Y $id_new_0
attach $id_invert A $id_old_1
attach $id_invert Y $id_old_1_n
attach $id_bit_1 A $id_old_1_n
attach $id_bit_1 B $id_read_n
attach $id_bit_1 Y $id_new_1

# ROUND GRANT
# The inverted round grant of the block timer gets cal_hold AND busy ORed
# in, so that a block ending during a capture gives no round. busy is taken
# from the capture unit's busy net where it reaches the band's read mux.
set grant [spare $grant_group ao22]
set grant_new [new_net eco2_round_fire_n]
set point [inst_center $grant]
set busy [function_net capture_busy $point]
foreach iterm $grant_loads {
  attach [$iterm getInst] [[$iterm getMTerm] getName] $grant_new
}
attach $grant A1 $cal_hold
attach $grant A2 $busy
attach $grant B1 $round_fire_n
attach $grant B2 $round_fire_n
attach $grant Y $grant_new

set out [open $reports/eco2_edits.rpt w]
puts $out [join $edits "\n"]
close $out
puts "eco2: [llength $edits] pins moved, [llength $used] spares used"

# CHANGES
set cells_after [cell_places]
set cell_changes {}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend cell_changes "added $name"
  } elseif {$place ne [dict get $cells_before $name]} {
    lappend cell_changes "changed $name [dict get $cells_before $name] -> $place"
  }
}
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend cell_changes "removed $name"
  }
}
if {[llength $cell_changes]} {
  error "eco2: the edit changed cells: [join $cell_changes {; }]"
}

set changed_nets {}
set new_nets {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name]} {
    lappend new_nets $name
  } elseif {[dict get $pins_before $name] ne $pins} {
    lappend changed_nets $name
  }
}

# ROUTE
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco2_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1 {*}[eco_tool_options detailed_route]

save_stage 5_3_eco
write_def $results/eco2.def

# TIMING AFTER
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco2.spef
read_spef $results/eco2.spef
set slacks_after [scene_slacks]

# New paths: into the flop and the three read data bits, out of the flop,
# and through the gated grant.
set new_pins [list [$flop findITerm D] [$flop findITerm SI] [$output_invert findITerm Y] [$read_flop findITerm D] \
  [$id_flop_0 findITerm D] [$id_flop_1 findITerm D] [$grant findITerm Y]]
set path_lines {}
set path_faults {}
foreach iterm $new_pins {
  set pin [sta::db_to_sta_pin $iterm]
  foreach scene $scenes {
    foreach delay {max min} {
      set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scene]
      if {![llength $paths]} {
        lappend path_lines [format "%-28s %-14s %-5s no path" [pin_name $iterm] $scene \
          [dict get {max setup min hold} $delay]]
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      lappend path_lines [format "%-28s %-14s %-5s %8.1f ps  %s -> %s" [pin_name $iterm] $scene \
        [dict get {max setup min hold} $delay] $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
      if {$slack < 0} {
        lappend path_faults "[pin_name $iterm] $scene $delay slack $slack ps"
      }
    }
  }
}
set paths_out [open $reports/eco2_paths.rpt w]
foreach iterm $new_pins {
  set pin [sta::db_to_sta_pin $iterm]
  foreach scene {func_a_slow func_a_fast func_b_slow shift_slow shift_fast} {
    set delay [expr {[string match *_slow $scene] ? "max" : "min"}]
    with_output_to_variable text {
      report_checks -through $pin -path_delay $delay -scenes $scene -fields {slew capacitance fanout} -digits 1
    }
    puts $paths_out "[pin_name $iterm] $scene\n$text"
  }
}
close $paths_out

# LAYOUT COMPARED
set compared [def_compare $::env(START_DEF) $results/eco2.def [concat $changed_nets $new_nets]]
set compare_faults [def_compare_faults $compared]

# REPORT
set lines {}
lappend lines "eco2 on the routed top [file normalize $::env(START_DB)]"
lappend lines ""
lappend lines "GROUPS"
foreach {function group} [list register $register_group read $read_group id $id_group grant $grant_group] {
  lassign [inst_center [spare $group flop]] x y
  lappend lines "$function $group ([um $x], [um $y]) um"
}
lappend lines ""
lappend lines "NETS"
lappend lines "ctrl clock [$ctrl_clock getName] (of [$nearest_ctrl getName])"
lappend lines "scan enable leaf [$scan_leaf getName]"
lappend lines "round grant [$round_fire_n getName], capture busy [$busy getName]"
lappend lines "read data 2 [$read_old getName], read data 0 [$id_old_0 getName], read data 1 [$id_old_1 getName]"
lappend lines ""
lappend lines "EDITS"
lappend lines {*}$edits
lappend lines ""
lappend lines "SPARES USED [llength $used]"
lappend lines {*}[lsort $used]
lappend lines ""
lappend lines "CELLS"
lappend lines "cells added 0, removed 0, moved 0, resized 0, fill untouched"
lappend lines "nets with changed pins [llength $changed_nets]: [join $changed_nets {, }]"
lappend lines "new nets [llength $new_nets]: [join $new_nets {, }]"
lappend lines ""
lappend lines "ROUTER"
set rewired [dict get $compared rewired]
set moved [dict get $compared moved]
lappend lines "nets whose wiring changed: [expr {[llength $rewired] + [llength $moved]}], of which [llength $rewired] edited and [llength $moved] others"
foreach name [concat $rewired $moved] {
  set kind [expr {$name in $rewired ? "edited" : "moved"}]
  lappend lines "$kind $name: [join [dict get $compared layers_by_net $name] {, }]"
}
set layer_counts {}
dict for {layer count} [dict get $compared layers] {
  lappend layer_counts "$layer $count"
}
lappend lines "routing statements changed by layer: [join [lsort -dictionary $layer_counts] {, }]"
lappend lines "DEF sections changed other than NETS: [expr {[llength [dict get $compared sections]] ? [join [dict get $compared sections] {, }] : "none"}]"
lappend lines ""
lappend lines "TIMING"
dict for {scene before} $slacks_before {
  lassign $before setup_before hold_before
  lassign [dict get $slacks_after $scene] setup_after hold_after
  lappend lines [format "scene %-14s setup %7.1f -> %7.1f  hold %7.1f -> %7.1f" \
    $scene $setup_before $setup_after $hold_before $hold_after]
}
lappend lines "NEW PATHS"
lappend lines {*}$path_lines

# CHECKS
set faults [concat $path_faults $compare_faults]
dict for {scene slack} $slacks_after {
  lassign $slack setup hold
  if {$setup < 0} {
    lappend faults [format "%s setup slack %.1f ps" $scene $setup]
  }
  if {$hold < 0} {
    lappend faults [format "%s hold slack %.1f ps" $scene $hold]
  }
}
if {[electrical_violations] > 0} {
  lappend faults "[electrical_violations] electrical violations"
}
check_antennas -report_file $reports/eco2_antenna.rpt
set antennas [ant::antenna_violation_count]
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
set markers 0
if {[file exists $reports/eco2_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $reports/eco2_drc.rpt]]
}
if {$markers > 0} {
  lappend faults "$markers routing violations, see $reports/eco2_drc.rpt"
}
set faults [concat $faults [check_supplies 1]]

# The spares used must be the committed list's rows of this fix.
set listed {}
set list_file [open $used_list]
gets $list_file
while {[gets $list_file line] >= 0} {
  lassign [split $line ,] name fix
  if {$fix eq $spare_fix} {
    lappend listed $name
  }
}
close $list_file
foreach name $used {
  if {$name ni $listed} {
    lappend faults "$name is used but not in the list of used spares"
  }
}
foreach name $listed {
  if {$name ni $used} {
    lappend faults "$name is in the list of used spares but not used"
  }
}
set out [open $reports/eco2_used.csv w]
puts $out "instance,fix"
foreach name [lsort $used] {
  puts $out "$name,$spare_fix"
}
close $out

lappend lines ""
lappend lines "CHECKS"
lappend lines "antenna violations $antennas, routing violations $markers, electrical violations [electrical_violations]"
lappend lines "faults [llength $faults]"
foreach fault $faults {
  lappend lines "fault $fault"
}
set out [open $reports/eco2.rpt w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
if {[report_faults eco2 $faults]} {
  error "eco2: [llength $faults] faults"
}
