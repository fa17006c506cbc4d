include = "signoff/tic_top_eco2.limits.toml"
design = "designs/tic_top_eco2.json"
patience = 4

[files]
synth = "build/tic_top_eco2/synth/tic_top_named.v"
def = "build/tic_top_eco2/pnr/6_final.def"
gds = "build/tic_top_eco2/pnr/6_final.gds"

[[mode]]
name = "func_a"
sdc = ["constraints/tic_top/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/tic_top/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tic_top/shift.sdc"]

# The functional modes define scan_clk too, with its gates closed by case
# analysis, so it gets the bars of the mode that it stands in.
[[timing.clock]]
name = "scan_clk"
modes = ["func_a"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = "scan_clk"
modes = ["func_b"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]
optional = true

# Shift budgets: a fifth of the scan_clk period on every data port.
[[timing.port]]
name = ["adc_*", "cfg_req", "cfg_we", "cfg_addr", "cfg_wdata", "scan_in", "scan_en"]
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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.release_meta", "u_rst_sync.release_sync"]
reason = "the raw core reset asserts the top's reset synchronizer at once and is released by it"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_rst_sync.release_meta", "u_cfg_rst_sync.release_sync"]
reason = "the register port's reset is released by its own synchronizer on cfg_clk"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync.release_sync"]
reason = "the core's synchronized reset reaches the register port as the core ready flag, through a synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane*.rst_n"]
reason = "each lane takes the raw core reset and synchronizes it on its own core clock (the lane's own crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.done", "u_regs.go"]
reason = "four-phase handshake of the register port between cfg_clk and the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.b2"]
to = ["u_mode.u_on_b_sync.sync_meta"]
reason = "the top mux's status, read by the mode sequencer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.port_we", "u_regs.port_wdata", "u_regs.port_addr"]
to = ["u_regs.cmd_we", "u_regs.cmd_wdata", "u_regs.cmd_addr"]
reason = "request words held by the port while go is high, taken by the core after go is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_regs.cfg_rdata"]
reason = "read data held by the core while done is high, taken by the port after done is synchronized"

# The glitch-free mux is its own synchronizer: each side's first flop takes the
# select, the raw reset and both flops of the other side, and its second flop
# follows. The mode-switch netlist simulation watches every mux output.
[[crossing]]
scheme = "other"
from = ["u_mode.clk_sel", "rst_n", "u_clk_mux.a1", "u_clk_mux.a2", "u_clk_mux.b1", "u_clk_mux.b2"]
to = ["u_clk_mux.a1", "u_clk_mux.b1"]
reason = "cross-coupled enables of the glitch-free clock mux, two flops a side"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; each chain runs through the top's own flops into a lane's scan_in, which the lane reads only with scan_en high, so the lanes' scan_in pins are held in the functional compare and the chains are flushed by the scan shift simulation"

# ECO
# The start is release 1.3's routed top, whose final DEF make unpacks from
# signoff/start. The ECO rewires spare cells and routes the changed nets, so
# every cell and fill cell stays where it was and only metal and vias change.
[frozen]
start = "build/start/tic_top_release_1_3.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
except = ["spare_band_04_flop"]
reason = "ECO 2 changes metal and vias alone; the spare flop spare_band_04_flop becomes the cal_hold register and a sink of the CTRL flops' clock leaf, the one change to the clock tree"

[[goal]]
figure = "cells_added"
max = 0.0

[[goal]]
figure = "cells_removed"
max = 0.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_resized"
max = 0.0

# FAULTS
# The round grant without its cal_hold gate: the bench's cal_hold run must
# fail.

[[fault]]
patch = "tests/faults/eco2_drop_grant_gate.patch"
fails = "bench:run/test=cal_hold"

# EQUIVALENCE
# The cal_hold register is held by the spare flop spare_band_04_flop, which
# keeps its spare name in a metal-only change. The synthesized netlist that
# equiv reads carries that name; the RTL cannot, so rtl pairs the register
# through random cycles.
[[retimed]]
registers = ["u_regs.ctl_cal_hold"]
reason = "ECO 2's cal_hold register is the spare flop spare_band_04_flop, whose name a metal-only change keeps"
