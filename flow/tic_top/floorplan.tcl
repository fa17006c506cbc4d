# OUTLINE
# The die follows the data: sample pins and input registers in the west
# spine, the column of lanes, the east channel with the output registers and
# capture logic, the capture SRAMs against the east edge, and the register
# port and calibration engine in a north band over the coefficient stores.
# Every gap between two hard blocks is a channel of at most 12 um.
set site_name asap7sc7p5t
set core_margin {2.16 2.16 2.16 2.16}
set macro_grid 2.16
set west_spine 15.12
set east_channel 11.88
set south_band 8.64
set channel 6.48
set stack_gap 2.16
set store_channel 8.64
set store_gap 10.8
set router_gcell 0.57

source $flow_dir/scripts/top_floorplan.tcl

lassign [master_size tic_lane] lane_width lane_height
lassign [master_size fakeram_256x128] capture_width capture_height
lassign [master_size fakeram7_128x64] store_width store_height
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tic_lane"} {
    incr lanes
  }
}
set lane_pitch [expr {ceil(($lane_height + $channel) / $macro_grid - 1e-6) * $macro_grid}]
set column_height [expr {$lanes * $lane_pitch - ($lane_pitch - $lane_height)}]
set stacks_height [expr {4 * $capture_height + 3 * $stack_gap}]
set core_width [expr {$west_spine + $lane_width + $east_channel + $capture_width}]

# NORTH BAND
# The band's rows lie beside and above the coefficient stores, which stand a
# channel above lane 0, and beside the top capture SRAM, which reaches into
# the band. It keeps release 1.2's height, so that the die, the core and every
# pin stay where they were; release 1.1 sized it from the register port's and
# the calibration engine's area, which ECO 1's gates move.
set band_units {u_cal u_regs}
set macro_halo {2.16 3.78}
lassign $macro_halo halo_x halo_y
set north_band 47.52
puts [format "floorplan: north band %.2f um" $north_band]
set core_height [expr {$south_band + $column_height + $north_band}]
if {$stacks_height > $core_height} {
  error "the capture SRAMs need $stacks_height um of the core's $core_height"
}

# MACROS
set macro_script $settings_dir/macros.tcl

# PINS
# Samples and clocks enter at the middle of the lane column and corrected
# samples leave there. The outputs are on M6, so their wires pass over the
# capture SRAMs, which block M4 and below.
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
