# NETLIST OUT
# Taps, fillers and decaps have no function and stay out of the netlist.
set physical_cells {}
foreach vt {R L SL} {
  foreach cell {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend physical_cells ${cell}_ASAP7_75t_$vt
  }
}

# IR DROP
set supply_voltage 0.63
# M8 and M9 have no resistance in the platform's values, so the extraction
# rules' figures stand in for them.
set added_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Each lane draws the power of its own final run, and the SRAMs their
# estimates of the specification (8 mW a 256x128, 2 mW a 128x64).
set lane_report [open $lane_pnr/reports/6_final.ir.rpt]
regexp {Total power\s*:\s*(\S+) W} [read $lane_report] -> lane_power
close $lane_report
set macro_power [list tic_lane $lane_power fakeram_256x128 8.0e-3 fakeram7_128x64 2.0e-3]
