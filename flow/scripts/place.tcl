source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/scan.tcl
source $flow_dir/scripts/checks.tcl
source $settings_dir/place.tcl

load_stage 2_gpl
set block [ord::get_db_block]

# Regions only steer the global placement.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN ENABLE
if {[info exists scan_enable_port]} {
  build_scan_enable_tree $block
}
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin \
  -max_wire_length $max_wire_length {*}[tool_options repair_design]
detailed_placement
improve_placement
estimate_parasitics -placement
repair_setup
detailed_placement
estimate_parasitics -placement
report_stage 3_place

# CHECKS
check_placement -verbose
set faults [report_faults supplies [check_supplies 1]]
save_stage 3_place
write_def $results/3_place.def
if {$faults} {
  error "placement: $faults faults"
}
