set signal_layers M2-M7
set layer_adjustments {M2 0.2 M3 0.3 M4 0.0 M5 0.2 M6 0.0 M7 0.2}
