#!/usr/bin/env python3
import os
import sys

# A timer that stops early, writes a line out of format, or a word for a number.
SLACK = ["FIGURE section parasitics", "FIGURE setup_wns_ps 10.0", "FIGURE setup_tns_ps 0.0",
         "FIGURE hold_wns_ps 5.0", "FIGURE hold_tns_ps 0.0",
         "FIGURE setup_worst_path 10.0 from u_in_reg/QN to u_lane0/u_first/D",
         "FIGURE hold_worst_path 5.0 from u_in_reg/QN to u_lane0/u_first/D", "FIGURE section slack"]
CLOCK = ["FIGURE core_flops 5", "FIGURE mux_flops 3", "FIGURE port_flops 1", "FIGURE other_side_flops 3",
         "FIGURE arrival core/top 1 50.0 50.0 u_in_reg/CLK u_in_reg/CLK",
         "FIGURE arrival core/u_lane0 2 51.0 51.0 u_lane0/u_first/CLK u_lane0/u_second/CLK",
         "FIGURE arrival core/u_lane1 2 51.0 LATE u_lane1/u_first/CLK u_lane1/u_second/CLK",
         "FIGURE section clock", "FIGURE section end"]

kind = sys.argv[1]
if kind == "truncated":
    lines = SLACK
elif kind == "garbled":
    lines = SLACK + ["Error: half a line"] + CLOCK
else:
    lines = SLACK + CLOCK
with open(os.environ["FLAT_FIGURES"], "w") as handle:
    handle.write("\n".join(lines) + "\n")
