include = "signoff/tic_top.limits.toml"
design = "designs/tic_top.json"
patience = 4

# The build folder, which make passes as -D build=$(BUILD).
[vars]
build = "build"

[files]
synth = "$build/tic_top/synth/tic_top.v"
def = "$build/spare_trial/spare_trial.def"

[[mode]]
name = "func_a"
sdc = ["constraints/tic_top/func_a.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "func_b"
sdc = ["constraints/tic_top/func_b.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/tic_top/shift.sdc"]
vars = { GRADE = "fast" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "tic_lane"
lef = "$build/tic_lane/pnr/tic_lane.lef"
gds = "$build/tic_lane/pnr/6_final.gds"
lib = { slow = "$build/tic_lane/pnr/tic_lane_slow.lib", typical = "$build/tic_lane/pnr/tic_lane_typical.lib", fast = "$build/tic_lane/pnr/tic_lane_fast.lib" }

# METAL-ONLY FIX
# The trial rewires two spare inverters of one group into a net of the
# routed top and routes the changed nets again, so everything below the
# metal and via layers, the logic and the interface must be as they were.
[frozen]
start = "$build/tic_top/pnr/6_final.def"
keep = ["base_layers", "logic", "pins", "pin_order", "outline"]
reason = "the spare trial changes metal and vias alone, and an inverter pair in a net leaves its function as it was"
