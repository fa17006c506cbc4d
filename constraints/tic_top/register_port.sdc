# REGISTER PORT CROSSINGS
set port_to_core_from [get_cells {u_regs.go* u_regs.port_addr* u_regs.port_we* u_regs.port_wdata*}]
set port_to_core_to [get_pins {u_regs.u_go_sync.sync_meta*/D u_regs.cmd_addr*/D u_regs.cmd_we*/D u_regs.cmd_wdata*/D}]
set core_to_port_from [get_cells {u_regs.done* u_regs.core_rdata* u_rst_sync.rst_n_q*}]
set core_to_port_to [get_pins {u_regs.u_done_sync.sync_meta*/D u_regs.u_ready_sync.sync_meta*/D u_regs.cfg_rdata*/D}]

# In the functional modes the port side runs on cfg_clk and the core on the
# mode's clock. go and done cross through two-flop synchronizers. Address,
# direction and write data are held from acceptance until done is seen low,
# and the read data from the core's done until the port has taken it, so
# they cross without one. A bound of one clk_a cycle from the launching
# register is shorter than the two synchronizer stages that follow every
# change of go or done, so the held words have settled before they are taken.
set_max_delay $clk_a_period -ignore_clock_latency -from $port_to_core_from -to $port_to_core_to
# The go synchronizer and the held words have no hold relation to the core clock.
set_false_path -hold -from $port_to_core_from -to $port_to_core_to
# The same bound from the core side to the port side.
set_max_delay $clk_a_period -ignore_clock_latency -from $core_to_port_from -to $core_to_port_to
# The done and ready synchronizers and the held read data have no hold relation to cfg_clk.
set_false_path -hold -from $core_to_port_from -to $core_to_port_to

# SCAN LINKS BETWEEN THE PORT AND THE CORE
# The chains run through the port side's flops on cfg_clk and the core's
# flops, so some links cross between cfg_clk and a core clock. In the
# functional modes a link carries nothing, since scan_en is held at 0, and
# the clocks are asynchronous. At the standard grade cfg_clk's period is a
# whole number of core cycles (20 and 16), so the timer took a full core
# cycle for these links; at the fast grade the edges drift, and it takes the
# nearest pair of edges, 20 ps apart or less. Every path between cfg_clk and
# a core clock therefore keeps the crossings' bound of one clk_a cycle, as
# the register port's held words do, and has no hold relation in these
# modes. The shift mode times the links on scan_clk alone, with hold.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks {clk_a clk_b}]
# A link into the core has no hold relation to cfg_clk in the functional modes.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks {clk_a clk_b}]
# The same bound from the core clocks to cfg_clk.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_clocks {clk_a clk_b}] -to [get_clocks cfg_clk]
# A link into the port side has no hold relation to the core clocks in the functional modes.
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks cfg_clk]
