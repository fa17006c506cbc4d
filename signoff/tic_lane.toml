# tic_lane at the standard grade: clk_a 1,000 ps, clk_b 1,250 ps
# Every configuration of both grades reads the same layout files, named with
# the rest of what the grades share in signoff/both_grades/tic_lane.toml. The
# grade's periods come from constraints/grade.sdc through GRADE.
include = ["signoff/tic_lane.limits.toml", "signoff/both_grades/tic_lane.toml"]
design = "designs/tic_lane.json"

[[mode]]
name = "func_a"
sdc = ["constraints/tic_lane/func_a.sdc"]
vars = { GRADE = "standard" }

[[mode]]
name = "func_b"
sdc = ["constraints/tic_lane/func_b.sdc"]
vars = { GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/tic_lane/shift.sdc"]
vars = { GRADE = "standard" }
