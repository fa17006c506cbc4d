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
set added_layer_resistance {}
set macro_power {}
