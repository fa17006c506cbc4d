source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/scan.tcl
source $flow_dir/scripts/checks.tcl
source $settings_dir/place.tcl

load_stage 1_floorplan
set block [ord::get_db_block]

# FIRST PLACEMENT
# A placement for wire length alone gives the scan flops the places by which
# the chains are ordered.
global_placement -density $place_density
scan_stitch $block $results/scan_chains.txt

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that no port meets logic
# directly. They are added after the timing-driven placement, which takes
# out buffers that it finds on its way, and are then kept from the later
# repairs, which would take out a buffer that they find on a port's net.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "port buffers: $held held"
estimate_parasitics -placement
report_stage 2_gpl

save_stage 2_gpl
write_def $results/2_gpl.def
write_verilog -remove_cells $physical_cells $results/2_gpl.v

# CHECKS
set faults 0
incr faults [report_faults constraints [check_constraints]]
incr faults [report_faults macros [check_macros]]
incr faults [report_faults supplies [check_supplies 0]]
if {$faults} {
  error "global placement: $faults faults"
}
