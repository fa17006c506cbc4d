# What both speed grades' configurations of tic_lane share: the layout
# files, the port budgets, crossings, scan and the frozen interface.
patience = 2

[files]
synth = "build/tic_lane/synth/tic_lane.v"
def = "build/tic_lane/pnr/6_final.def"
gds = "build/tic_lane/pnr/6_final.gds"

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.release_meta", "u_rst_sync.release_sync"]
reason = "the raw core reset clears the lane's reset synchronizer at once and is released by it; a further stage without a clear gives the lane's reset at clock edges"

# The glitch-free mux is its own synchronizer: each side's first flop takes the
# select, the raw reset and both flops of the other side, and its second flop
# follows. The mode-switch netlist simulation watches every mux output.
[[crossing]]
scheme = "other"
from = ["clk_sel", "rst_n", "u_clk_mux.a1", "u_clk_mux.a2", "u_clk_mux.b1", "u_clk_mux.b2"]
to = ["u_clk_mux.a1", "u_clk_mux.b1"]
reason = "cross-coupled enables of the glitch-free clock mux, two flops a side"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# INTERFACE
# The lane keeps the ports, pins, pin order and outline of release 1.4's
# lane (release 1.3's layout), so the top's lane column and the receiver's
# four copies integrate as before. The start is that layout's final DEF,
# which make unpacks from signoff/start.
[frozen]
start = "build/start/tic_lane_release_1_3.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the lane is rebuilt from the RTL, with its spare groups; only the interface is held"
