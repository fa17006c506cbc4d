# The ECO's registers and the spare cells that hold them in the layout. The
# synthesized netlist takes these names, so that equivalence pairs each
# register with its spare.
u_regs.ctl_cal_hold spare_band_04_flop
