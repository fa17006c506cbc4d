# DRIVERS AND LOADS
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# RESETS
# The raw resets are asynchronous to every clock. rst_n reaches the clear
# pins of the core's reset synchronizer, and through them the data input of
# its last stage, the select of the core mux and every lane; cfg_rst_n
# reaches the register port's synchronizer. No core register takes the raw
# reset: the core's reset is the last stage's output, an ordinary path timed
# in every mode. The bound of one clk_a cycle keeps the assertion and the
# release of the nine core synchronizers within a cycle of each other.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The synchronizers resolve the raw resets, so they have no hold relation.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
# The lanes synchronize rst_n themselves; the bound is the one above.
set_max_delay $clk_a_period -ignore_clock_latency -to [get_pins u_lane*/rst_n]
# A lane's reset synchronizer has no hold relation to the raw reset.
set_false_path -hold -to [get_pins u_lane*/rst_n]

# CLOCK MUX CROSSINGS
set side_a_first [get_pins u_clk_mux.a1*/D]
set side_b_first [get_pins u_clk_mux.b1*/D]
set side_a_flops [get_cells {u_clk_mux.a1* u_clk_mux.a2*}]
set side_b_flops [get_cells {u_clk_mux.b1* u_clk_mux.b2*}]

# Each side's first flop samples both flops of the other side, which run on
# the other clock. The bound of 300 ps, under the shorter phase (500 ps at
# the standard grade, 476 ps at the fast one),
# lets the first stage see a change at its next or second edge, as the
# switch's cycle count assumes.
set_max_delay 300 -ignore_clock_latency -from $side_b_flops -to $side_a_first
# The first stage is a synchronizer, so the crossing has no hold relation.
set_false_path -hold -from $side_b_flops -to $side_a_first
# The mirror crossing, side A into side B's first stage.
set_max_delay 300 -ignore_clock_latency -from $side_a_flops -to $side_b_first
# The first stage is a synchronizer, so the crossing has no hold relation.
set_false_path -hold -from $side_a_flops -to $side_b_first
