# OUTLINE
# The die follows the data: sample pins and input registers in the west
# spine, the column of lanes, output registers and capture SRAMs in the east
# spine, and the register port over a north band.
set site_name asap7sc7p5t
set core_margin {2.16 2.16 2.16 2.16}
set macro_grid 2.16
set west_spine 15.12
set east_spine 51.84
set north_band 36.72
set south_band 8.64
set channel 6.48
set north_channel 8.64
set capture_gap 25.92
set stack_gap 2.16
set store_gap 34.56
set router_gcell 0.57

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

lassign [master_size tic_lane] lane_width lane_height
lassign [master_size fakeram_256x128] capture_width capture_height
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tic_lane"} {
    incr lanes
  }
}
set lane_pitch [expr {ceil(($lane_height + $channel) / $macro_grid - 1e-6) * $macro_grid}]
set column_height [expr {$lanes * $lane_pitch - ($lane_pitch - $lane_height)}]
set stacks_height [expr {4 * $capture_height + 2 * $stack_gap + $capture_gap}]
set core_width [expr {$west_spine + $lane_width + $east_spine}]
set core_height [expr {$south_band + max($column_height + $north_band, $stacks_height)}]

# The output pins and the gap between the capture stacks share one height,
# the middle of the column unless the stacks would leave the core.
set column_middle [expr {$south_band + $column_height / 2}]
set output_middle [expr {max($stacks_height / 2, min($column_middle, $core_height - $stacks_height / 2))}]

# MACROS
set macro_script $settings_dir/macros.tcl
set macro_halo {2.16 3.78}

# PINS
# Samples and clocks enter at the middle of the lane column and corrected
# samples leave there, so the spines reach every lane alike.
set middle [expr {$column_middle / $core_height}]
set output [expr {$output_middle / $core_height}]
set pin_plan [list \
  west M4 [list [expr {$middle - 0.12}] [expr {$middle + 0.12}]] \
    {adc_data[0:47] clk_a clk_b rst_n adc_valid adc_data[48:95]} \
  east M4 [list [expr {$output - 0.03}] [expr {$output + 0.03}]] \
    {cor_data cor_valid} \
  north M5 {0.2 0.8} \
    {cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata} \
  south M5 {0.1 0.9} \
    {scan_clk scan_en test_mode scan_in scan_out}]

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo $macro_halo
