# What both speed grades' configurations of the base top share: the
# layout files, the SRAMs, the frozen interface and the capture unit's
# faults. The rest is in signoff/both_grades/top_common.toml.
include = "signoff/both_grades/top_common.toml"

[files]
synth = "build/tic_top/synth/tic_top.v"
def = "build/tic_top/pnr/6_final.def"
gds = "build/tic_top/pnr/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# INTERFACE
# The top keeps the ports, pins, pin order and outline of release 1.4, whose
# final DEF (ECO 2's) make unpacks from signoff/start.
[frozen]
start = "build/start/tic_top_release_1_4.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top is rebuilt from the RTL, which holds ECO 2, with its spare groups; only the interface is held"

# FAULTS
# Each drops the shift gate at one macro, and the bench's shift_access run
# must then fail on that macro's enable.

[[fault]]
patch = "tests/faults/drop_gate_cap0.patch"
fails = "bench:run/test=shift_access"

[[fault]]
patch = "tests/faults/drop_gate_cap1.patch"
fails = "bench:run/test=shift_access"

[[fault]]
patch = "tests/faults/drop_gate_cap2.patch"
fails = "bench:run/test=shift_access"

[[fault]]
patch = "tests/faults/drop_gate_cap3.patch"
fails = "bench:run/test=shift_access"
