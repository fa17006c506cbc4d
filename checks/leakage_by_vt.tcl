# LEAKAGE BY THRESHOLD VOLTAGE
# Cells and leakage power of a level's own cells at one corner, summed by
# threshold voltage. Leakage does not depend on the workload, so no activity
# is read. Environment: LEFS, DEF, LIBS, OUT.
foreach lib $::env(LIBS) { read_liberty $lib }
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set counts [dict create R 0 L 0 SL 0]
set leakage [dict create R 0.0 L 0.0 SL 0.0]
set other 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt] || [regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    incr other
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  dict incr counts $vt
  dict set leakage $vt [expr {[dict get $leakage $vt] + [lindex $power 2]}]
}
set out [open $::env(OUT) w]
foreach vt {R L SL} {
  puts $out [format "vt %s cells %d leakage_uw %.3f" $vt [dict get $counts $vt] [expr {[dict get $leakage $vt] * 1e6}]]
}
puts $out "other instances $other (fill, decap, taps, macros)"
close $out
puts [exec cat $::env(OUT)]
