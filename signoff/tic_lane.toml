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

# Lane port budgets, from the top's spine: a top register's clock-to-output,
# 300 ps of spine wire and buffers and 100 ps of top-to-lane skew come before
# a lane input, and the same wire, setup and skew follow a lane output.
[[timing.port]]
name = ["smp_*", "est_dump", "nbr_data", "cal_*", "est_sel", "ctl_*", "clk_sel", "scan_in"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["cor_*", "cap_data", "est_data", "scan_out"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
