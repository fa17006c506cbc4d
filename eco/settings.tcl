# MACROS
set sram_cells {fakeram_256x128 fakeram7_128x64}
set sram_count 6
set sram_enable_pin ce_in

# GATES
# The library has no AND with an inverted input, so each macro gets an
# inverter of scan_en beside its AND gate.
set scan_enable_port scan_en
set and_master AND2x2_ASAP7_75t_R
set and_enable_pin A
set and_shift_pin B
set and_output_pin Y
set inverter_master INVx1_ASAP7_75t_R

# PLACEMENT
# A new cell takes the nearest run of fill within this reach of its pin.
set site_reach 20000
set fill_masters {DECAPx* FILLER*}
