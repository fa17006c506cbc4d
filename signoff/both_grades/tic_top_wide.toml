# What both speed grades' configurations of the derivative share: the layout
# files, the SRAMs, the frozen interface and the capture unit's faults. The
# rest is in signoff/both_grades/top_common.toml.
include = "signoff/both_grades/top_common.toml"

[files]
synth = "build/tic_top_wide/synth/tic_top.v"
def = "build/tic_top_wide/pnr/6_final.def"
gds = "build/tic_top_wide/pnr/6_final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# INTERFACE
# The derivative keeps the ports and pin order of release 1.5's top, whose
# final DEF make unpacks from signoff/start and copies without the base's
# four capture SRAMs, which the derivative does not load. Its outline and pin
# positions are its own.
[frozen]
start = "build/start/tic_top_release_1_5_ports.def"
keep = ["ports", "pin_order"]
reason = "the derivative has its own outline and floorplan; an integrator sees the base's ports in the base's order on each edge"

# FAULTS
# Each drops the shift gate at one wide capture macro, and the bench's
# shift_access run must then fail on that macro's enable.
[[fault]]
patch = "tests/faults/wide_drop_gate_cap0.patch"
fails = "bench:run/test=shift_access"

[[fault]]
patch = "tests/faults/wide_drop_gate_cap1.patch"
fails = "bench:run/test=shift_access"
