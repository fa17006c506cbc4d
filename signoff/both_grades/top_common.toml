# What every configuration of the top shares, in both products and at both
# grades: the scan clock's bars, shift budgets, crossings, scan, and the
# faults outside the capture unit.
patience = 4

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.release_meta", "u_rst_sync.release_sync"]
reason = "the raw core reset clears the top's reset synchronizer at once and is released by it; a further stage without a clear gives the top's reset at clock edges"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_rst_sync.release_meta", "u_cfg_rst_sync.release_sync"]
reason = "the register port's reset asserts its own synchronizer on cfg_clk at once and is released by it"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync.rst_n_q"]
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

# FAULTS
# Each drops the shift gate at one coefficient store, and the bench's
# shift_access run must then fail on that macro's enable.
[[fault]]
patch = "tests/faults/drop_gate_coef_a.patch"
fails = "bench:run/test=shift_access"

[[fault]]
patch = "tests/faults/drop_gate_coef_b.patch"
fails = "bench:run/test=shift_access"

# The round grant without its cal_hold gate: the bench's cal_hold run must
# fail.
[[fault]]
patch = "tests/faults/drop_grant_gate.patch"
fails = "bench:run/test=cal_hold"
