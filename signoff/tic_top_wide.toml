# tic_top_wide, the derivative with two 256x256 capture SRAMs, at the standard grade: clk_a 1,000 ps, clk_b 1,250 ps
# Every configuration of both grades reads the same layout files, named with
# the rest of what the grades share in signoff/both_grades/tic_top_wide.toml. The
# grade's periods come from constraints/grade.sdc through GRADE.
include = ["signoff/tic_top_wide.limits.toml", "signoff/both_grades/tic_top_wide.toml"]
design = "designs/tic_top_wide.json"

[[mode]]
name = "func_a"
sdc = ["constraints/tic_top/func_a.sdc"]
vars = { GRADE = "standard" }

[[mode]]
name = "func_b"
sdc = ["constraints/tic_top/func_b.sdc"]
vars = { GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/tic_top/shift.sdc"]
vars = { GRADE = "standard" }

# The lanes, as hardened; each counts with the power of the same grade's
# lane run, whose report is named here.
[[macro]]
name = "tic_lane"
lef = "build/tic_lane/pnr/tic_lane.lef"
gds = "build/tic_lane/pnr/6_final.gds"
lib = { slow = "build/tic_lane/pnr/tic_lane_slow.lib", typical = "build/tic_lane/pnr/tic_lane_typical.lib", fast = "build/tic_lane/pnr/tic_lane_fast.lib" }
report = "build/signoff/tic_lane/report.json"
