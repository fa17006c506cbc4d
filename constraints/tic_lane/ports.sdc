# DRIVERS AND LOADS
# The lane's timing views are written without the driving cell, which would
# otherwise be counted into every arc.
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Every input comes from a top register across the west spine, and every
# output goes to a top register in the east spine or the north band. Budgets
# count from the mean clock arrival at the lane's registers, so the top's
# share of each path is its wire and buffers plus its register's clock to
# output or setup, plus the top-to-lane skew.
#   input:  90 ps clock to output + 300 ps spine (300 um from the mid-height
#           registers) + 100 ps skew = 490 ps, taken as 500 ps
#   output: 300 ps spine + 30 ps setup + 100 ps skew = 430 ps, taken as 450 ps
# With the 30 ps of setup uncertainty, the lane keeps 470 ps and 520 ps of
# the standard grade's 1,000 ps cycle for its own side, and 422 ps and 472 ps
# of the fast grade's 952 ps; more in mode B and shift, since the wires are
# the same in every mode and at both grades. The earliest
# change is taken at the lane's mean clock edge (-min 0), and the top's hold
# repair on the spine covers any earlier arrival that its skew causes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core_clock]
set west_inputs [get_ports {smp_data* smp_valid est_dump nbr_data* cal_* est_sel* ctl_* clk_sel scan_in*}]
set east_outputs [get_ports {cor_data* cor_valid cap_data* est_data* scan_out*}]
set_input_delay {*}$outside -max 500 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 450 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# RESET
# The raw reset is asynchronous to every clock. It reaches the clear pins of
# the reset synchronizer, and through them the data input of its last stage,
# and, through the select, the mux's first stages. No core register takes the
# raw reset: the lane's reset is the last stage's output, an ordinary path
# timed in every mode. The bound of one clk_a cycle keeps the assertion and
# the release of this lane's synchronizer within a cycle of the others'.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers resolve the raw reset, so it has no hold relation.
set_false_path -hold -from [get_ports rst_n]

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
