source $::env(FLOW_DIR)/scripts/common.tcl

# LAYOUT
# The session reads the final layout as sign-off does, parasitics before
# constraints, so that each port budget takes its reference pin from the
# extracted clock tree. One corner serves, because only the pin's name is
# written.
read_physical

# The kit's clock gates make the clock arc depend on ENA, and OpenSTA then
# passes no rising edge where ENA is constant 1, as behind the port clock
# mux in the functional modes and the scan clock gates in shift. Copies
# without that condition are read, so that the registers behind such a gate
# have clock arrivals and their ports get reference pins as at sign-off.
# Each mode has its own copies, since the modes may be written side by side.
set mode $::env(MODE)
set gate_condition {when : "(ENA) + (!ENA * SE)";}
set copies $results/handoff_libs/$mode
file mkdir $copies
foreach file [liberty_files slow] {
  if {[string match *_SEQ_* [file tail $file]]} {
    set in [open $file]
    set text [read $in]
    close $in
    if {[string first $gate_condition $text] < 0} {
      error "$file: no clock gate arc with the condition $gate_condition"
    }
    set file $copies/[file tail $file]
    set out [open $file w]
    puts -nonewline $out [string map [list $gate_condition {}] $text]
    close $out
  }
  read_liberty $file
}
read_def $results/6_final.def
read_spef $results/6_final.spef
set ::clock_tree_built 1

# CONSTRAINTS
watch_queries
read_sdc $sdc_dir/$mode.sdc
unwatch_queries
if {[llength $::unmatched_names]} {
  foreach query $::unmatched_names {
    puts "ERROR: constraint matches nothing: $query"
  }
  error "[llength $::unmatched_names] constraint names match nothing"
}

# The written file holds every constraint as a plain command on the flat
# netlist, so it needs neither the other SDC files nor the sign-off helper.
write_sdc -no_timestamp $::env(SDC_OUT)
puts "time export_sdc $mode: [expr {[clock seconds] - $::stage_start}] s"
