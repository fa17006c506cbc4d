# Worst setup and hold slack of the core reset, from the last stage of a
# level's reset synchronizer to every register that takes it, in each mode
# and corner of the grade given by GRADE, on the routed layout.
source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 6_final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/reset_paths.spef
read_spef $reports/reset_paths.spef

set source [get_cells u_rst_sync.rst_n_q*]
if {![llength $source]} {
  puts "FAIL reset paths: no u_rst_sync.rst_n_q in $design"
  exit 1
}
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  set line [format "reset paths %s %-12s" $::env(GRADE) $scene]
  foreach {kind delay} {setup max hold min} {
    # The register port's ready synchronizer takes the core reset across
    # clocks under the crossings' bound, so it is left out here.
    set path {}
    foreach candidate [find_timing_paths -from $source -path_delay $delay -scenes $scene \
        -group_path_count 20 -endpoint_path_count 1] {
      if {![string match u_regs.u_ready_sync.* [get_full_name [$candidate pin]]]} {
        set path $candidate
        break
      }
    }
    if {$path eq {}} {
      puts "FAIL reset paths: no $kind path from the synchronizer to a core register in $scene"
      exit 1
    }
    append line [format " %s %7.1f ps to %-40s" $kind [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
  puts $line
}
