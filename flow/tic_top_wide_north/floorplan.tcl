# OUTLINE
# Candidate floorplan of the derivative, not the one routed: the base's lane
# column with the west spine and the east channel, and a north band that
# holds the two wide capture SRAMs side by side above lane 0, the coefficient
# stores stacked beside them, and the register port and calibration engine
# around them under the cfg pins. There is no east column.
set site_name asap7sc7p5t
set core_margin {2.16 2.16 2.16 2.16}
set macro_grid 2.16
set west_spine 15.12
set east_channel 11.88
set south_band 8.64
set store_channel 8.64
set capture_west 6.48
set capture_gap 11.88
set north_strip 6.48
set channel 6.48
set stack_gap 2.16
set router_gcell 0.57

source $flow_dir/scripts/top_floorplan.tcl

lassign [master_size tic_lane] lane_width lane_height
lassign [master_size fakeram7_256x256] capture_width capture_height
lassign [master_size fakeram7_128x64] store_width store_height
set lanes [llength [macros_of tic_lane]]
set lane_pitch [expr {ceil(($lane_height + $channel) / $macro_grid - 1e-6) * $macro_grid}]
set column_height [expr {$lanes * $lane_pitch - ($lane_pitch - $lane_height)}]
set core_width [expr {$west_spine + $lane_width + $east_channel}]
set core_height [expr {$south_band + $column_height + $store_channel + $capture_height + $north_strip}]
set band_width [expr {$capture_west + 2 * $capture_width + $capture_gap + $store_channel + $store_width}]
if {$band_width > $core_width} {
  error "the north band needs $band_width um of the core's $core_width"
}

set band_units {u_cal u_regs}
set macro_halo {2.16 3.78}
lassign $macro_halo halo_x halo_y

# MACROS
set macro_script $settings_dir/macros.tcl

# PINS
set column_middle [expr {$south_band + $column_height / 2}]
set middle [expr {$column_middle / $core_height}]
set pin_plan [list \
  west M4 [list [expr {$middle - 0.12}] [expr {$middle + 0.12}]] \
    {adc_data[0:47] clk_a clk_b rst_n adc_valid adc_data[48:95]} \
  east M6 [list [expr {$middle - 0.04}] [expr {$middle + 0.04}]] \
    {cor_data cor_valid} \
  north M5 {0.2 0.8} \
    {cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata} \
  south M5 {0.1 0.9} \
    {scan_clk scan_en test_mode scan_in scan_out}]

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo $macro_halo
