# FAILING ENDPOINTS
# Groups are the endpoint's top-level instance (a capture SRAM on its own)
# and its clock.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set out [open $::env(OUT) w]
set worst [dict create]
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set clock [get_full_name [get_property $path endpoint_clock]]
  if {[regexp {^([^/]+)/} $pin -> inst]} {
    set parts [split $inst .]
    set group [join [lrange $parts 0 [expr {[string match u_cap* [lindex $parts 0]] ? 1 : 0}]] .]
  } else {
    set group "port $pin"
  }
  set key "$group|$clock"
  puts $out [format "endpoint %s %.1f %s %s" $key [expr {$slack}] $start $pin]
  if {![dict exists $worst $key]} {
    dict set worst $key [list 1 $slack $start $pin]
  } else {
    dict set worst $key [lreplace [dict get $worst $key] 0 0 [expr {[lindex [dict get $worst $key] 0] + 1}]]
  }
}
dict for {key info} $worst {
  lassign $info count slack start pin
  puts $out [format "group %s endpoints %d worst %.1f ps from %s to %s" $key $count $slack $start $pin]
  puts [format "group %s endpoints %d worst %.1f ps from %s to %s" $key $count $slack $start $pin]
}
puts $out "endpoints [llength $paths]"
puts "endpoints [llength $paths] under $slack_max ps"
close $out
foreach {key info} $worst {
  lassign $info count slack start pin
  report_checks -path_delay max -from $start -to $pin -format full_clock_expanded -digits 1
}
