set core_utilization 0.52
set core_aspect 0.4
set scan_exclude {u_clk_mux u_rst_sync}
set scan_chains 2
set signal_layers M2-M6
set clock_layers M4-M6
