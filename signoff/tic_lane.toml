include = "signoff/tic_lane.limits.toml"
design = "designs/tic_lane.json"
patience = 2

[files]
synth = "build/tic_lane/synth/tic_lane.v"
def = "build/tic_lane/pnr/6_final.def"
gds = "build/tic_lane/pnr/6_final.gds"

[[mode]]
name = "func_a"
sdc = ["constraints/tic_lane/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/tic_lane/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tic_lane/shift.sdc"]
