include = "signoff/tic_top.limits.toml"
design = "designs/tic_top.json"
patience = 4

[files]
synth = "build/tic_top/synth/tic_top.v"
def = "build/tic_top/pnr/6_final.def"
gds = "build/tic_top/pnr/6_final.gds"

[[mode]]
name = "func_a"
sdc = ["constraints/tic_top/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/tic_top/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tic_top/shift.sdc"]

# Shift budgets: a fifth of the scan_clk period on every data port.
[[timing.port]]
name = ["adc_*", "cfg_req", "cfg_we", "cfg_addr", "cfg_wdata", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["cor_*", "cfg_ack", "cfg_rdata", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "tic_lane"
lef = "build/tic_lane/pnr/tic_lane.lef"
gds = "build/tic_lane/pnr/6_final.gds"
lib = { slow = "build/tic_lane/pnr/tic_lane_slow.lib", typical = "build/tic_lane/pnr/tic_lane_typical.lib", fast = "build/tic_lane/pnr/tic_lane_fast.lib" }
